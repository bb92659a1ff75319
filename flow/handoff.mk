# Hand-off to chip integration: views, block SDC, pin order and timing reports

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_MODES := func shift

HANDOFF_SDC_SCRIPTS := flow/scripts/handoff_sdc.tcl $(OPENROAD_COMMON)
TIMING_REPORT_SCRIPTS := scripts/timing_report.tcl $(OPENROAD_COMMON)

HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),hdrr_$(mode)_$(corner).sdc))
HANDOFF_FILES := final.gds final.v hdrr.lef $(foreach corner,$(VIEW_CORNERS),hdrr_$(corner).lib) hdrr.spef \
	$(HANDOFF_SDCS) pin_order.csv \
	$(foreach corner,$(CORNERS),crossings_$(corner).rpt lane_skew_$(corner).rpt)

# Stage and script behind each file, for the manifest
made_by_final.gds := stream flow/scripts/stream.py
made_by_final.v := final flow/scripts/final.tcl
made_by_hdrr.lef := views_SS flow/scripts/views.tcl
made_by_hdrr.spef := views_SS flow/scripts/views.tcl
made_by_pin_order.csv := pin_order scripts/pin_order.tcl
$(foreach corner,$(VIEW_CORNERS),$(eval made_by_hdrr_$(corner).lib := views_$(corner) flow/scripts/views.tcl))
$(foreach sdc,$(HANDOFF_SDCS),$(eval made_by_$(sdc) := $(patsubst hdrr_%.sdc,handoff_sdc_%,$(sdc)) flow/scripts/handoff_sdc.tcl))
$(foreach corner,$(CORNERS),$(eval made_by_crossings_$(corner).rpt := timing-report scripts/timing_report.tcl))
$(foreach corner,$(CORNERS),$(eval made_by_lane_skew_$(corner).rpt := timing-report scripts/timing_report.tcl))

.PHONY: handoff handoff-sdc-check

# make passes no -o to a sub-make, so a caller that keeps stage files as
# they are (flow/eco.mk) names them here too, for the timing report's make.
STAGE_KEEP ?=

handoff: $(HANDOFF_DIR)/MANIFEST.tsv

# Manifest
# Rewritten on every run, so that it names the commit the hand-off was taken
# at. Files the tree does not track count as dirty too.
$(HANDOFF_DIR)/MANIFEST.tsv: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) FORCE
	@for file in $(HANDOFF_FILES); do \
		test -s $(HANDOFF_DIR)/$$file || { echo "$(HANDOFF_DIR)/$$file is missing or empty"; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD) && \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi && \
	{ \
		printf '# hdrr hand-off from %s at commit %s\n' $(BUILD) $$commit; \
		printf 'file\tstage\tscript\tbytes\tsha256\n'; \
		$(foreach file,$(HANDOFF_FILES),printf '%s\t%s\t%s\t%s\t%s\n' $(file) $(made_by_$(file)) \
			$$(stat -L -c %s $(HANDOFF_DIR)/$(file)) $$(sha256sum < $(HANDOFF_DIR)/$(file) | cut -d ' ' -f 1) &&) true; \
	} > $@.new && mv $@.new $@ && \
	echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR) at $$commit"

# Views, copied
$(HANDOFF_DIR)/final.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# final.v comes with final.odb.
$(HANDOFF_DIR)/final.v: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

# The SS views session writes the LEF and the SPEF.
$(HANDOFF_DIR)/hdrr.lef $(HANDOFF_DIR)/hdrr.spef: $(BUILD)/views/hdrr_SS.lib
	@mkdir -p $(@D)
	cp $(BUILD)/views/$(@F) $@

$(HANDOFF_DIR)/hdrr_%.lib: $(BUILD)/views/hdrr_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Block SDC of each mode and corner, with resolved objects and a reason at
# every exception. The stem is the mode and the corner, as in func_SS.
$(BUILD)/handoff_sdc.hash: FORCE
	$(call input_hash,$(HANDOFF_SDC_SCRIPTS) $(SDC_FILES),SDC=$(SDC_FUNC) $(SDC_SHIFT) $(PLATFORM_DIR),$(OPENROAD) -version)

$(HANDOFF_DIR)/hdrr_%.sdc: $(BUILD)/final.odb $(BUILD)/views/hdrr_SS.lib $(BUILD)/handoff_sdc.hash
	@mkdir -p $(@D)
	$(call run_stage,handoff_sdc_$*,env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/scripts/handoff_sdc.tcl)

# Pin order
# The committed table in doc/ must be the one the final database gives.
$(BUILD)/pin_order.hash: FORCE
	$(call input_hash,scripts/pin_order.tcl,,$(OPENROAD) -version)

$(HANDOFF_DIR)/pin_order.csv: $(BUILD)/final.odb $(BUILD)/pin_order.hash doc/pin_order.rst
	@mkdir -p $(@D)
	$(call run_stage,pin_order,env PIN_ORDER_CSV=$@ PIN_ORDER_RST=$(BUILD)/pin_order.rst $(OPENROAD) -no_init -exit scripts/pin_order.tcl)
	@cmp -s $(BUILD)/pin_order.rst doc/pin_order.rst || { \
		echo "doc/pin_order.rst differs from the pins of $(BUILD)/final.odb, see $(BUILD)/pin_order.rst"; exit 1; }

# Timing reports
# make timing-report writes both corners and fails when a limit is missed.
$(BUILD)/timing_report.hash: FORCE
	$(call input_hash,$(TIMING_REPORT_SCRIPTS) $(SDC_FILES),SDC=$(SDC_FUNC) CORNERS=$(CORNERS) $(PLATFORM_DIR),$(OPENROAD) -version)

$(foreach corner,$(CORNERS),$(TIMING_REPORT_DIR)/timing_$(corner).rpt) &: \
		$(BUILD)/final.odb $(BUILD)/views/hdrr_SS.lib $(BUILD)/timing_report.hash
	$(MAKE) $(STAGE_KEEP) timing-report

# Each corner's report is split into the bounded crossings and the lane skew.
$(HANDOFF_DIR)/crossings_%.rpt: $(TIMING_REPORT_DIR)/timing_%.rpt
	@mkdir -p $(@D)
	@{ \
		echo "# Bounded crossings at $*, routed database, from scripts/timing_report.tcl"; \
		echo "# requirement_ps is the bound each path was timed against, its setup or recovery time added back."; \
		grep -E '^(corner|limit_crossing_bound_ps|crossing_[a-z_]+|crossing|# from to) ' $<; \
	} > $@
	@grep -q '^crossing ' $@ || { echo "$< lists no crossing path"; exit 1; }

$(HANDOFF_DIR)/lane_skew_%.rpt: $(TIMING_REPORT_DIR)/timing_%.rpt
	@mkdir -p $(@D)
	@{ \
		echo "# Lane skew at $*, routed database, from scripts/timing_report.tcl"; \
		echo "# rx: clock insertion at the capture registers and the spread of capture slack over the lane."; \
		echo "# tx0 to tx2: offset of each bit from its lane clock at the pins (late with late, early with early)"; \
		echo "# and slack against the window around that clock."; \
		grep -E '^(corner|limit_(rx|tx)_[a-z_]+|rx_[a-z_]+|tx[0-2]_[a-z_]+) ' $<; \
	} > $@
	@for figure in rx_capture_clock_spread_ps rx_setup_slack_spread_ps tx0_offset_spread_ps tx1_offset_spread_ps \
			tx2_offset_spread_ps; do \
		grep -q "^$$figure " $@ || { echo "$< has no $$figure"; exit 1; }; \
	done

# Block SDC check
# Each mode's plain SDC of a corner is read into a session at that corner
# with the hand-off netlist and SPEF and the kit's views only, and its worst
# slack and exceptions are compared with the project's SDC in a session of
# the same kind. Every session runs even when one fails, and one that stops
# without its verdict line counts as failed.
handoff-sdc-check: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS)) $(HANDOFF_DIR)/final.v $(HANDOFF_DIR)/hdrr.spef
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
		if [ $$mode = func ]; then project=$(SDC_FUNC); else project=$(SDC_SHIFT); fi; \
		for corner in $(VIEW_CORNERS); do \
			name=$(HANDOFF_CHECK_DIR)/$${mode}_$$corner; \
			for kind in project plain; do \
				if [ $$kind = project ]; then sdc=$$project; reference=; \
				else sdc=$(HANDOFF_DIR)/hdrr_$${mode}_$$corner.sdc; reference=REFERENCE=$$name.project; fi; \
				log=$$name.$$kind.log; \
				env CORNER=$$corner MODE=$$mode SDC=$$sdc NETLIST=$(HANDOFF_DIR)/final.v SPEF=$(HANDOFF_DIR)/hdrr.spef \
					FIGURES=$$name.$$kind $$reference \
					$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/scripts/handoff_sdc_check.tcl > $$log 2>&1 || status=1; \
				if grep -q '^handoff sdc check' $$log; then \
					grep '^FAIL:\|^handoff sdc check' $$log; \
				else \
					tail -n 5 $$log; \
					echo "FAIL: $$kind SDC of $$mode at $$corner stopped without a verdict, see $$log"; \
					status=1; \
				fi; \
			done; \
		done; \
	done; \
	exit $$status
