# Figures from the final database for design review

REVIEW_DIR := $(BUILD)/reports
HOLD_CORNER ?= FF

.PHONY: hold-buffers clock-gating

# Hold buffers and the scan-input hold requirement, one mode a session. A
# session that stops without its closing line counts as failed.
hold-buffers: $(BUILD)/final.odb $(BUILD)/views/hdrr_SS.lib
	@mkdir -p $(REVIEW_DIR)
	@status=0; \
	for mode in func shift; do \
		log=$(REVIEW_DIR)/hold_buffers_$${mode}_$(HOLD_CORNER).log; \
		env CORNER=$(HOLD_CORNER) MODE=$$mode DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/views/hdrr.spef \
			$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit scripts/hold_buffers.tcl > $$log 2>&1 || status=1; \
		if grep -q '^hold buffers .*: done' $$log; then \
			sed -n '/^hold buffers at/,/^example/p' $$log; \
		else \
			tail -n 5 $$log; \
			echo "FAIL: hold buffers in $$mode mode stopped without a result, see $$log"; \
			status=1; \
		fi; \
	done; \
	exit $$status

clock-gating: $(BUILD)/final.odb
	@mkdir -p $(REVIEW_DIR)
	@log=$(REVIEW_DIR)/clock_gating.log; \
	env DATABASE=$(BUILD)/final.odb $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit scripts/clock_gating.tcl > $$log 2>&1; \
	status=$$?; \
	if grep -q '^clock gating: done' $$log; then \
		sed -n '/^unit /,/^ungated groups/p' $$log; \
	else \
		tail -n 5 $$log; \
		echo "FAIL: clock gating stopped without a result, see $$log"; \
		status=1; \
	fi; \
	exit $$status
