# Release 1.3: functional ECO on release 1.2's final database
#
# The RTL and testbench changes are patches in eco/, applied to a copy of
# rtl/, tb/ and design.json under the ECO's build folder, so the checkout and
# release 1.2's stages stay as they are.

ECO_VARIANT ?= hdrr_eco
ECO_BUILD := build/$(ECO_VARIANT)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src eco-synth eco eco-own-checks eco-handoff eco-handoff-compare eco-timing-report \
	eco-hold-buffers eco-clock-gating eco-check-chains eco-scan-shift eco-xcheck-final eco-latency

# Each ECO stage's log, and its run time in the ECO folder's runtimes.txt
define eco_stage
	@echo "$(1): $(ECO_BUILD)/$(1).log"
	@mkdir -p $(ECO_BUILD)
	@start=$$(date +%s); \
	if flock $(ECO_BUILD)/.stage.lock sh -c '$(2) > $(ECO_BUILD)/$(1).log 2>&1'; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/runtimes.txt; \
	else \
		tail -n 20 $(ECO_BUILD)/$(1).log; echo "$(1) failed, see $(ECO_BUILD)/$(1).log"; exit 1; \
	fi
endef

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/synth.v

# Patched sources
# The copy is remade only when a patch or a patched file changes. Paths in
# the copied design.json are moved into the copy.
$(ECO_BUILD)/src.hash: FORCE
	$(call input_hash,$(ECO_PATCHES) design.json tb/hdrr_tb.sv $(RTL_FILES) $(wildcard rtl/models/*.sv),ECO_SRC=$(ECO_SRC),patch --version | head -n 1)

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb design.json $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC).new/design.json
	mv $(ECO_SRC).new $(ECO_SRC)

# Synthesis of the patched RTL, by release 1.2's script. Its netlist is the
# reference for equivalence and the source of the new cells.
$(ECO_BUILD)/synth.hash: FORCE
	$(call input_hash,$(ECO_BUILD)/src.hash $(SYNTH_SCRIPTS),FRAC_W=$(FRAC_W) PERIOD=$(CLOCK_PERIOD_PS) ABC=$(ABC_DELAY_PS) $(PLATFORM_DIR),$(YOSYS) -V)

$(ECO_BUILD)/synth.v: $(ECO_SRC)/design.json $(ECO_BUILD)/synth.hash
	$(call eco_stage,synth,env BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_SRC)/rtl/*.sv" $(YOSYS) -c flow/scripts/synth.tcl)

# Stages on release 1.2's final database
ECO_SLIP_SCRIPTS := flow/scripts/eco_slip.tcl $(OPENROAD_COMMON)
ECO_ENV := env BUILD_DIR=$(ECO_BUILD)

eco: $(ECO_BUILD)/final.gds $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/hdrr_$(corner).lib) \
	$(foreach corner,$(CORNERS),$(ECO_BUILD)/final_$(corner).rpt $(ECO_BUILD)/final_shift_$(corner).rpt)

$(ECO_BUILD)/map.hash: FORCE
	$(call input_hash,eco/slip_cells.v flow/scripts/eco_map.tcl,$(PLATFORM_DIR),$(YOSYS) -V)

$(ECO_BUILD)/slip_cells.v: $(ECO_BUILD)/map.hash
	$(call eco_stage,map,$(ECO_ENV) $(YOSYS) -c flow/scripts/eco_map.tcl)

$(ECO_BUILD)/slip.hash: FORCE
	$(call input_hash,$(ECO_SLIP_SCRIPTS) $(SDC_FILES),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) HOLD=$(HOLD_MARGIN_PS) THREADS=$(BACKEND_THREADS) SDC=$(SDC_FUNC) $(SDC_SHIFT),$(OPENROAD) -version)

$(ECO_BUILD)/eco_1_edit.odb: $(BUILD)/final.odb $(ECO_BUILD)/slip_cells.v $(ECO_BUILD)/slip.hash
	$(call eco_stage,slip_edit,$(ECO_ENV) STEP=edit START_DB=$(BUILD)/final.odb START_BUILD=$(BUILD) \
		$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco_slip.tcl)

$(ECO_BUILD)/eco_2_hold.odb: $(ECO_BUILD)/eco_1_edit.odb $(ECO_BUILD)/slip.hash
	$(call eco_stage,slip_hold_func,$(ECO_ENV) STEP=hold_func $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco_slip.tcl)

$(ECO_BUILD)/eco_3_hold.odb: $(ECO_BUILD)/eco_2_hold.odb $(ECO_BUILD)/slip.hash
	$(call eco_stage,slip_hold_shift,$(ECO_ENV) STEP=hold_shift $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco_slip.tcl)

# Fill and detailed route of every net along its global route, as release
# 1.2's detailed route stage (flow/scripts/eco_route.tcl says why).
ECO_ROUTE_SCRIPTS := flow/scripts/eco_route.tcl $(OPENROAD_COMMON)

$(ECO_BUILD)/route.hash: FORCE
	$(call input_hash,$(ECO_ROUTE_SCRIPTS),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) THREADS=$(BACKEND_THREADS),$(OPENROAD) -version)

$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/eco_3_hold.odb $(ECO_BUILD)/route.hash
	$(call eco_stage,slip_route,$(ECO_ENV) $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco_route.tcl)

# Release 1.2's stages from the routed database on, by the same scripts:
# extraction in a session that writes no database, the threshold swaps of
# the timing ECO, the final database and netlist, the GDS and the views.
$(ECO_BUILD)/tail.hash: FORCE
	$(call input_hash,$(ECO_SCRIPTS) flow/scripts/eco_setup.tcl $(FINAL_SCRIPTS) $(VIEW_SCRIPTS) $(REPORT_SCRIPTS) flow/scripts/stream.py $(SDC_FILES),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) THREADS=$(BACKEND_THREADS) SDC=$(SDC_FUNC) $(SDC_SHIFT) $(PLATFORM_DIR),$(OPENROAD) -version; $(KLAYOUT) -v)

$(ECO_BUILD)/5_route.spef: $(ECO_BUILD)/5_route.odb $(ECO_BUILD)/tail.hash
	$(call eco_stage,eco_extract,$(ECO_ENV) STEP=extract $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco.tcl)

# The func step's hold swaps, then setup swaps on the same parasitics
# (flow/scripts/eco_setup.tcl says why), both writing 5_2_eco.odb.
$(ECO_BUILD)/5_2_eco.odb: $(ECO_BUILD)/5_route.spef
	$(call eco_stage,eco_func,$(ECO_ENV) STEP=func $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco.tcl)
	$(call eco_stage,eco_setup,$(ECO_ENV) $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco_setup.tcl)

$(ECO_BUILD)/5_3_eco.odb: $(ECO_BUILD)/5_2_eco.odb
	$(call eco_stage,eco_shift_SS,$(ECO_ENV) STEP=shift_SS $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco.tcl)

$(ECO_BUILD)/5_4_eco.odb: $(ECO_BUILD)/5_3_eco.odb
	$(call eco_stage,eco_shift_FF,$(ECO_ENV) STEP=shift_FF $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/eco.tcl)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/5_4_eco.odb
	$(call eco_stage,final,$(ECO_ENV) $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/final.tcl)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	$(call eco_stage,stream,$(KLAYOUT) -zz -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -rd top=hdrr \
		-rd platform_dir=$(PLATFORM_DIR) -rd lef_files="$(LEF_FILES)" -r flow/scripts/stream.py)

$(ECO_BUILD)/views/hdrr_SS.lib: $(ECO_BUILD)/final.odb
	$(call eco_stage,views_SS,$(ECO_ENV) CORNER=SS $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/views.tcl)

$(ECO_BUILD)/views/hdrr_%.lib: $(ECO_BUILD)/views/hdrr_SS.lib
	$(call eco_stage,views_$*,$(ECO_ENV) CORNER=$* $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/views.tcl)

$(ECO_BUILD)/final_shift_%.rpt: $(ECO_BUILD)/views/hdrr_SS.lib
	$(call eco_stage,report_final_shift_$*,$(ECO_ENV) STAGE=final MODE=shift CORNER=$* SPEF=$(ECO_BUILD)/views/hdrr.spef \
		$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/stage_report.tcl)

$(ECO_BUILD)/final_%.rpt: $(ECO_BUILD)/views/hdrr_SS.lib
	$(call eco_stage,report_final_$*,$(ECO_ENV) STAGE=final CORNER=$* SPEF=$(ECO_BUILD)/views/hdrr.spef \
		$(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit flow/scripts/stage_report.tcl)

# Own checks on the ECO's files
# The rules of release 1.2 run in the ECO folder, with its database, netlist,
# views and chain list taken as they are (-o), so that make never reaches
# back through the flow to an unpatched synthesis.
# Every stage file of the flow is named, whether the ECO folder has it or not:
# a rule of the ECO and one of the flow share 5_route.odb, and make joins
# their prerequisites, so without the whole list the release run's first
# hand-off rebuilt the flow from the patched synthesis in the ECO folder
# (runs/release-1.3.rst).
ECO_STAGE_FILES := synth.v 2_floorplan.odb 3_1_place_gp.odb 3_place.odb 4_1_cts.odb 4_1_scan.odb 4_2_cts.odb \
	4_cts.odb 5_1_1_grt.odb 5_1_grt.odb eco_1_edit.odb eco_2_hold.odb eco_3_hold.odb 5_route.odb 5_route.spef \
	5_2_eco.odb 5_3_eco.odb 5_4_eco.odb final.odb final.v final.def final.gds \
	views/hdrr_SS.lib views/hdrr_TT.lib views/hdrr_FF.lib
ECO_KEEP := $(foreach file,$(ECO_STAGE_FILES),-o $(ECO_BUILD)/$(file))
ECO_MAKE := $(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) STAGE_KEEP="$(ECO_KEEP)" $(ECO_KEEP)

eco-own-checks: eco-xcheck-final eco-latency eco-scan-shift eco-check-chains eco-timing-report \
	eco-hold-buffers eco-clock-gating eco-handoff-compare eco-gray-mix

eco-xcheck-final: eco
	BUILD_DIR=$(ECO_BUILD) NETLIST=$(ECO_BUILD)/final.v STITCHED=1 CHECK_DIR=$(ECO_BUILD)/final scripts/xcheck.sh

eco-latency: eco-src
	RTL_DIR=$(ECO_SRC)/rtl BUILD_DIR=$(ECO_BUILD) scripts/latency.sh

eco-scan-shift: eco
	BUILD_DIR=$(ECO_BUILD) NETLIST=$(ECO_BUILD)/final.v CHAINS=$(ECO_BUILD)/scan_chains_cts.txt scripts/scan_shift.sh

eco-check-chains: eco
	CHAINS_DB=$(ECO_BUILD)/final.odb LEAF_ORDER=1 $(OPENROAD) -no_init -exit scripts/check_chains.tcl

eco-timing-report: eco
	$(ECO_MAKE) timing-report

eco-hold-buffers: eco
	$(ECO_MAKE) hold-buffers

eco-clock-gating: eco eco-src
	RTL_DIR=$(ECO_SRC)/rtl $(ECO_MAKE) clock-gating

# Hand-off from the ECO's database, made anew each time since its inputs
# are taken as they are. The pin-order check of the hand-off holds the pins
# to doc/pin_order.rst, and the LEF must equal release 1.2's.
eco-handoff: eco
	rm -rf $(ECO_BUILD)/handoff
	$(ECO_MAKE) handoff

eco-handoff-compare: eco-handoff handoff
	cmp $(BUILD)/handoff/hdrr.lef $(ECO_BUILD)/handoff/hdrr.lef
	cmp $(BUILD)/handoff/pin_order.csv $(ECO_BUILD)/handoff/pin_order.csv
	@echo "eco-handoff-compare: LEF and pin order of $(ECO_BUILD) equal those of $(BUILD)"

# Picture of the new cells and the nets routed again
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco.png

$(ECO_BUILD)/eco.png: $(ECO_BUILD)/final.gds flow/scripts/eco_picture.py
	$(call eco_stage,eco_picture,$(KLAYOUT) -zz -rd gds_file=$(ECO_BUILD)/final.gds -rd def_file=$(ECO_BUILD)/final.def \
		-rd insts_file=$(ECO_BUILD)/eco_new_insts.txt -rd nets_file=$(ECO_BUILD)/eco_changed_nets.txt \
		-rd png_file=$@ -rd platform_dir=$(PLATFORM_DIR) -r flow/scripts/eco_picture.py)

# Mixed captures of the read pointer, forced at the overrun's move in the
# testbench's gray_mix test, which two-state simulation never shows alone
.PHONY: eco-gray-mix
eco-gray-mix: eco-src
	ECO_SRC=$(ECO_SRC) CHECK_DIR=$(ECO_BUILD)/gray_mix tests/eco_gray_mix/gray_mix.sh
