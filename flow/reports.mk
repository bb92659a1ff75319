# Own timing report on the routed database

TIMING_REPORT_DIR := $(BUILD)/reports

.PHONY: timing-report timing-report-selftest

# Both corners run even when the first fails. A session that stops without
# its verdict line counts as failed.
timing-report: $(BUILD)/final.odb $(BUILD)/views/hdrr_SS.lib
	@mkdir -p $(TIMING_REPORT_DIR)
	@status=0; \
	for corner in $(CORNERS); do \
		log=$(TIMING_REPORT_DIR)/timing_$$corner.log; \
		rm -f $(TIMING_REPORT_DIR)/timing_$$corner.rpt; \
		start=$$(date +%s); \
		env CORNER=$$corner REPORT_DIR=$(TIMING_REPORT_DIR) \
			$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit scripts/timing_report.tcl > $$log 2>&1 || status=1; \
		if grep -q '^timing report' $$log; then \
			grep '^FAIL:\|^timing report' $$log; \
		else \
			tail -n 5 $$log; \
			echo "FAIL: timing report at $$corner stopped without a verdict, see $$log"; \
			status=1; \
		fi; \
		echo "timing_report_$$corner $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtimes.txt; \
	done; \
	exit $$status

timing-report-selftest: $(BUILD)/final.odb $(BUILD)/views/hdrr_SS.lib
	BUILD_DIR=$(BUILD) OPENROAD=$(OPENROAD) NUM_THREADS=$(NUM_THREADS) tests/timing_report/selftest.sh

# Hold slack lost between global-route and extracted parasitics, at FF in
# each mode, against the margin of the repairs after global route
HOLD_LOSS_SCRIPTS := scripts/hold_endpoints.tcl $(OPENROAD_COMMON)

reports: $(foreach mode,func shift,$(TIMING_REPORT_DIR)/hold_loss_$(mode).txt)

$(TIMING_REPORT_DIR)/hold_5_1_grt_%.end: $(BUILD)/5_1_grt.odb $(HOLD_LOSS_SCRIPTS)
	@mkdir -p $(TIMING_REPORT_DIR)
	$(call run_stage,hold_5_1_grt_$*,env CORNER=FF MODE=$* DATABASE=$(BUILD)/5_1_grt.odb OUTPUT=$@ \
		$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit scripts/hold_endpoints.tcl)

$(TIMING_REPORT_DIR)/hold_5_route_%.end: $(BUILD)/5_route.spef $(HOLD_LOSS_SCRIPTS)
	@mkdir -p $(TIMING_REPORT_DIR)
	$(call run_stage,hold_5_route_$*,env CORNER=FF MODE=$* DATABASE=$(BUILD)/5_route.odb SPEF=$(BUILD)/5_route.spef OUTPUT=$@ \
		$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit scripts/hold_endpoints.tcl)

$(TIMING_REPORT_DIR)/hold_loss_%.txt: $(TIMING_REPORT_DIR)/hold_5_1_grt_%.end $(TIMING_REPORT_DIR)/hold_5_route_%.end scripts/hold_loss.py
	python3 scripts/hold_loss.py $(word 1,$^) $(word 2,$^) $(HOLD_MARGIN_PS) > $@.tmp
	mv $@.tmp $@
	cat $@

.PRECIOUS: $(TIMING_REPORT_DIR)/hold_5_1_grt_%.end $(TIMING_REPORT_DIR)/hold_5_route_%.end
