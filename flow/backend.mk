# Clock trees, routing, GDS, hand-off views and sign-off, after place

KLAYOUT ?= klayout
# Threads of the stages after placement, pinned: the router repeats exactly
# only at a fixed count.
BACKEND_THREADS ?= 8
SDC_SHIFT ?= flow/sdc/hdrr_shift.sdc
export SDC_SHIFT

# Global route
# Capacity held back for the detailed router on each layer, as pairs of layer
# and fraction. The reasons are in the stage's run record.
ROUTING_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export ROUTING_ADJUSTMENTS

# Hold margin of the repairs on global-route parasitics, derived in the
# specification from the slack lost between global route and extraction
HOLD_MARGIN_PS := 15
export HOLD_MARGIN_PS

CORNERS := SS FF
VIEW_CORNERS := SS TT FF

CTS_SCRIPTS := flow/scripts/cts.tcl $(OPENROAD_COMMON)
SCAN_ORDER_SCRIPTS := flow/scripts/scan_order.tcl $(OPENROAD_COMMON)
CTS_REPAIR_SCRIPTS := flow/scripts/cts_repair.tcl $(OPENROAD_COMMON)
CTS_SHIFT_SCRIPTS := flow/scripts/cts_shift.tcl $(OPENROAD_COMMON)
GLOBAL_ROUTE_SCRIPTS := flow/scripts/global_route.tcl $(OPENROAD_COMMON)
GLOBAL_ROUTE_SHIFT_SCRIPTS := flow/scripts/global_route_shift.tcl $(OPENROAD_COMMON)
DETAIL_ROUTE_SCRIPTS := flow/scripts/detail_route.tcl $(OPENROAD_COMMON)
ECO_SCRIPTS := flow/scripts/eco.tcl $(OPENROAD_COMMON)
FINAL_SCRIPTS := flow/scripts/final.tcl flow/scripts/check_loads.tcl $(OPENROAD_COMMON)
VIEW_SCRIPTS := flow/scripts/views.tcl $(OPENROAD_COMMON)
REPORT_SCRIPTS := flow/scripts/stage_report.tcl $(OPENROAD_COMMON)

LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

.PHONY: cts global_route route final gds views reports picture signoff

cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/hdrr_$(corner).lib)
reports: $(foreach stage,4_cts 5_1_grt final,$(foreach corner,$(CORNERS),$(BUILD)/$(stage)_$(corner).rpt)) \
	$(foreach corner,$(CORNERS),$(BUILD)/final_shift_$(corner).rpt)
picture: $(BUILD)/layout.png

# Stage inputs by content
$(BUILD)/cts.hash: FORCE
	$(call input_hash,$(CTS_SCRIPTS) $(SDC_FILES),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) THREADS=$(BACKEND_THREADS) SDC=$(SDC_FUNC),$(OPENROAD) -version)

$(BUILD)/scan_order.hash: FORCE
	$(call input_hash,$(SCAN_ORDER_SCRIPTS),THREADS=$(BACKEND_THREADS),$(OPENROAD) -version)

$(BUILD)/cts_repair.hash: FORCE
	$(call input_hash,$(CTS_REPAIR_SCRIPTS) $(SDC_FILES),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) THREADS=$(BACKEND_THREADS) SDC=$(SDC_FUNC),$(OPENROAD) -version)

$(BUILD)/cts_shift.hash: FORCE
	$(call input_hash,$(CTS_SHIFT_SCRIPTS) $(SDC_FILES),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) THREADS=$(BACKEND_THREADS) SDC=$(SDC_SHIFT),$(OPENROAD) -version)

$(BUILD)/global_route.hash: FORCE
	$(call input_hash,$(GLOBAL_ROUTE_SCRIPTS) $(SDC_FILES),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) ADJUST=$(ROUTING_ADJUSTMENTS) HOLD=$(HOLD_MARGIN_PS) THREADS=$(BACKEND_THREADS) SDC=$(SDC_FUNC),$(OPENROAD) -version)

$(BUILD)/global_route_shift.hash: FORCE
	$(call input_hash,$(GLOBAL_ROUTE_SHIFT_SCRIPTS) $(SDC_FILES),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) ADJUST=$(ROUTING_ADJUSTMENTS) HOLD=$(HOLD_MARGIN_PS) THREADS=$(BACKEND_THREADS) SDC=$(SDC_SHIFT),$(OPENROAD) -version)

$(BUILD)/detail_route.hash: FORCE
	$(call input_hash,$(DETAIL_ROUTE_SCRIPTS),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) THREADS=$(BACKEND_THREADS),$(OPENROAD) -version)

$(BUILD)/final.hash: FORCE
	$(call input_hash,$(FINAL_SCRIPTS),$(PLATFORM_DIR),$(OPENROAD) -version)

$(BUILD)/stream.hash: FORCE
	$(call input_hash,flow/scripts/stream.py,$(PLATFORM_DIR),$(KLAYOUT) -v)

$(BUILD)/views.hash: FORCE
	$(call input_hash,$(VIEW_SCRIPTS) $(SDC_FILES),SDC=$(SDC_FUNC) $(PLATFORM_DIR),$(OPENROAD) -version)

# Stages
$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb $(BUILD)/cts.hash
	$(call run_stage,cts,$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/cts.tcl)

# Scan chains stitched again by clock leaf, before any hold repair
$(BUILD)/4_1_scan.odb: $(BUILD)/4_1_cts.odb $(BUILD)/scan_order.hash
	$(call run_stage,scan_order,$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/scan_order.tcl)

$(BUILD)/4_2_cts.odb: $(BUILD)/4_1_scan.odb $(BUILD)/cts_repair.hash
	$(call run_stage,cts_repair,$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/cts_repair.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/4_2_cts.odb $(BUILD)/cts_shift.hash
	$(call run_stage,cts_shift,$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/cts_shift.tcl)

$(BUILD)/5_1_1_grt.odb: $(BUILD)/4_cts.odb $(BUILD)/global_route.hash
	$(call run_stage,global_route,$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/global_route.tcl)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_1_grt.odb $(BUILD)/global_route_shift.hash
	$(call run_stage,global_route_shift,$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/global_route_shift.tcl)

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/detail_route.hash
	$(call run_stage,detail_route,$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/detail_route.tcl)

# Timing ECO on the routed database: func, then shift at each corner
$(BUILD)/eco.hash: FORCE
	$(call input_hash,$(ECO_SCRIPTS) $(SDC_FILES),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) THREADS=$(BACKEND_THREADS) SDC=$(SDC_FUNC) $(SDC_SHIFT),$(OPENROAD) -version)

$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(BUILD)/eco.hash
	$(call run_stage,eco_extract,env STEP=extract $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco.tcl)

$(BUILD)/5_2_eco.odb: $(BUILD)/5_route.spef $(BUILD)/eco.hash
	$(call run_stage,eco_func,env STEP=func $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco.tcl)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_eco.odb $(BUILD)/eco.hash
	$(call run_stage,eco_shift_SS,env STEP=shift_SS $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco.tcl)

$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_eco.odb $(BUILD)/eco.hash
	$(call run_stage,eco_shift_FF,env STEP=shift_FF $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco.tcl)

# final.def and final.v come with final.odb.
$(BUILD)/final.odb: $(BUILD)/5_4_eco.odb $(BUILD)/final.hash
	$(call run_stage,final,$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/final.tcl)

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/stream.hash
	$(call run_stage,stream,$(KLAYOUT) -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd top=hdrr \
		-rd platform_dir=$(PLATFORM_DIR) -rd lef_files="$(LEF_FILES)" -r flow/scripts/stream.py)

# The SS session extracts the SPEF that the other corners read.
$(BUILD)/views/hdrr_SS.lib: $(BUILD)/final.odb $(BUILD)/views.hash
	$(call run_stage,views_SS,env CORNER=SS $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/views.tcl)

$(BUILD)/views/hdrr_%.lib: $(BUILD)/views/hdrr_SS.lib
	$(call run_stage,views_$*,env CORNER=$* $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/views.tcl)

# Timing of the main checkpoints, one corner a session
$(BUILD)/4_cts_%.rpt: $(BUILD)/4_cts.odb $(REPORT_SCRIPTS)
	$(call run_stage,report_4_cts_$*,env STAGE=4_cts CORNER=$* $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/stage_report.tcl)

$(BUILD)/5_1_grt_%.rpt: $(BUILD)/5_1_grt.odb $(REPORT_SCRIPTS)
	$(call run_stage,report_5_1_grt_$*,env STAGE=5_1_grt CORNER=$* PARASITICS=global_routing $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/stage_report.tcl)

$(BUILD)/final_shift_%.rpt: $(BUILD)/final.odb $(BUILD)/views/hdrr_SS.lib $(REPORT_SCRIPTS)
	$(call run_stage,report_final_shift_$*,env STAGE=final MODE=shift CORNER=$* SPEF=$(BUILD)/views/hdrr.spef $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/stage_report.tcl)

$(BUILD)/final_%.rpt: $(BUILD)/final.odb $(BUILD)/views/hdrr_SS.lib $(REPORT_SCRIPTS)
	$(call run_stage,report_final_$*,env STAGE=final CORNER=$* SPEF=$(BUILD)/views/hdrr.spef $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/stage_report.tcl)

$(BUILD)/layout.png: $(BUILD)/final.gds flow/scripts/picture.py
	$(call run_stage,picture,$(KLAYOUT) -zz -rd gds_file=$(BUILD)/final.gds -rd png_file=$@ \
		-rd platform_dir=$(PLATFORM_DIR) -r flow/scripts/picture.py)

# Sign-off
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# Release 1.2 first: the whole command, both modes, on the database, GDS and
# netlist built here, then the project's own checks. Then the ECO of release
# 1.3 on that database, its sign-off and the own checks on its files. Each
# part runs even when an earlier one fails.
signoff: $(BUILD)/final.gds views reports handoff
	status=0; \
	$(SIGNOFF) run signoff/hdrr.toml -D build=$(BUILD) -j $(BACKEND_THREADS) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	if $(MAKE) eco-synth eco eco-handoff; then \
		$(SIGNOFF) run signoff/hdrr_eco.toml -D build=$(BUILD) -D eco=$(ECO_BUILD) -j $(BACKEND_THREADS) --out build/signoff/eco $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) eco-own-checks || status=1; \
	else \
		status=1; \
	fi; \
	exit $$status
