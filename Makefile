# hdrr implementation flow

VARIANT ?= hdrr
BUILD := build/$(VARIANT)
NUM_THREADS ?= 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= flow/sdc/hdrr_func.sdc
SDC_FILES ?= $(sort $(wildcard flow/sdc/*.sdc))

# Synthesis
FRAC_W ?= 12
CLOCK_PERIOD_PS := 841.75
# ABC's delay model at SS reads far slower than OpenSTA on the same cells, so a
# mapping target of the period sizes everything for speed. 1,100 ps gave 21%
# fewer cells and the same slack after placement (runs/synthesis-size.rst).
ABC_DELAY_PS := 1100

# Floorplan
CORE_UTILIZATION := 52
DIE_ASPECT := 1.6

# Placement and routing layers
PLACE_DENSITY := 0.60
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

export FLOW_DIR := flow
export BUILD_DIR := $(BUILD)
export PLATFORM_DIR RTL_FILES SDC_FUNC FRAC_W CLOCK_PERIOD_PS ABC_DELAY_PS CORE_UTILIZATION DIE_ASPECT
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export TMPDIR ?= /tmp

SYNTH_SCRIPTS := flow/scripts/synth.tcl
OPENROAD_COMMON := flow/scripts/load.tcl flow/scripts/check_macros.tcl
FLOORPLAN_SCRIPTS := flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl $(OPENROAD_COMMON)
GLOBAL_PLACE_SCRIPTS := flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/check_loads.tcl $(OPENROAD_COMMON)
PLACE_SCRIPTS := flow/scripts/place.tcl $(OPENROAD_COMMON)

.PHONY: all synth floorplan global_place place check-design check-floorplan ci-flow ci ci-model ci-function ci-early clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_1_place_gp.odb
place: $(BUILD)/3_place.odb

# Stage inputs by content
# Each stage depends on a file that holds a hash of its inputs' contents, its
# settings and the tool's version. The file is rewritten only when that hash
# changes, so a fresh checkout over an old build folder rebuilds nothing,
# while any real change reruns the stage and everything after it.
define input_hash
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); $(3); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Each stage's log, and its run time in runtimes.txt. Stages of one build
# folder run one at a time, even from two make sessions, so that two runs
# never write the same checkpoint together.
define run_stage
	@echo "$(1): $(BUILD)/$(1).log"
	@start=$$(date +%s); \
	if flock $(BUILD)/.stage.lock sh -c '$(2) > $(BUILD)/$(1).log 2>&1'; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtimes.txt; \
	else \
		tail -n 20 $(BUILD)/$(1).log; echo "$(1) failed, see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

$(BUILD)/synth.hash: FORCE
	$(call input_hash,$(RTL_FILES) $(SYNTH_SCRIPTS),FRAC_W=$(FRAC_W) PERIOD=$(CLOCK_PERIOD_PS) ABC=$(ABC_DELAY_PS) $(PLATFORM_DIR),$(YOSYS) -V)

$(BUILD)/floorplan.hash: FORCE
	$(call input_hash,$(FLOORPLAN_SCRIPTS),UTIL=$(CORE_UTILIZATION) ASPECT=$(DIE_ASPECT) $(PLATFORM_DIR),$(OPENROAD) -version)

$(BUILD)/global_place.hash: FORCE
	$(call input_hash,$(GLOBAL_PLACE_SCRIPTS) $(SDC_FILES),DENSITY=$(PLACE_DENSITY) LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) THREADS=$(NUM_THREADS) SDC=$(SDC_FUNC),$(OPENROAD) -version)

$(BUILD)/place.hash: FORCE
	$(call input_hash,$(PLACE_SCRIPTS) $(SDC_FILES),LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) THREADS=$(NUM_THREADS) SDC=$(SDC_FUNC),$(OPENROAD) -version)

# Stages
$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call run_stage,synth,$(YOSYS) -c flow/scripts/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/scripts/floorplan.tcl)

$(BUILD)/3_1_place_gp.odb: $(BUILD)/2_floorplan.odb $(BUILD)/global_place.hash
	$(call run_stage,global_place,$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/scripts/global_place.tcl)

$(BUILD)/3_place.odb: $(BUILD)/3_1_place_gp.odb $(BUILD)/place.hash
	$(call run_stage,place,$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/scripts/place.tcl)

# Checks
# check-design holds the globally placed database to the constraints, the
# macros and the supply. check-floorplan holds the floorplan and the placed
# chains to the specification's targets.
check-design: $(BUILD)/3_1_place_gp.odb
	$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/scripts/check_design.tcl

CHECK_PLACED ?= $(BUILD)/3_place.odb
check-floorplan: $(BUILD)/2_floorplan.odb $(CHECK_PLACED)
	PLACED_DB=$(CHECK_PLACED) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# CI stops after global placement, so the floorplan check reads that.
ci-flow:
	$(MAKE) -k NUM_THREADS=4 CHECK_PLACED=$(BUILD)/3_1_place_gp.odb check-design check-floorplan

# Own checks
# What the sign-off command does not measure: a four-state run after each
# reset on the RTL and on the synthesized netlist, the pixel latency, a shift
# through every scan chain of the placed (or final) netlist, and on the
# routed database the clock trees, lanes, SLVT share and bounded crossings.
.PHONY: own-checks xcheck xcheck-final latency scan-shift check-chains check-loads-selftest
own-checks: xcheck xcheck-final latency scan-shift check-floorplan check-chains timing-report handoff-sdc-check

xcheck: $(BUILD)/synth.v
	BUILD_DIR=$(BUILD) scripts/xcheck.sh
	BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v scripts/xcheck.sh

xcheck-final: $(BUILD)/final.odb
	BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/final.v STITCHED=1 CHECK_DIR=$(BUILD)/final scripts/xcheck.sh

latency:
	BUILD_DIR=$(BUILD) scripts/latency.sh

scan-shift: $(BUILD)/3_place.odb
	BUILD_DIR=$(BUILD) scripts/scan_shift.sh

# The chain items of check-floorplan on the final database, with the order by
# clock leaf that scan_order.tcl gives after the tree
check-chains: $(BUILD)/final.odb
	CHAINS_DB=$(BUILD)/final.odb LEAF_ORDER=1 $(OPENROAD) -no_init -exit scripts/check_chains.tcl

# The load check of global placement and the final stage, seen to pass on the
# globally placed database and to fail once one unloaded buffer is added
check-loads-selftest: $(BUILD)/3_1_place_gp.odb
	FLOW_DIR=flow DB=$(BUILD)/3_1_place_gp.odb $(OPENROAD) -no_init -exit tests/check_loads/selftest.tcl

# Continuous integration
# The model checks itself and the committed vectors must equal a fresh
# generation. Sign-off's function checks run on the sources, then the flow
# through global placement with its checks, then the early sign-off on the
# globally placed database, and the own four-state and latency checks.
ci: ci-model ci-function ci-eco-function ci-flow ci-early check-loads-selftest latency xcheck eco-latency eco-gray-mix

ci-model:
	python3 model/hdrr_model.py --selftest
	rm -rf $(BUILD)/vectors
	python3 model/gen_vectors.py --out $(BUILD)/vectors
	for file in $(BUILD)/vectors/*.hex; do cmp "$$file" tests/cases/$$(basename "$$file") || exit 1; done

ci-function:
	$(SIGNOFF) run signoff/hdrr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The same checks on the ECO's patched RTL and testbench
ci-eco-function: eco-src
	$(SIGNOFF) run signoff/hdrr_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco-function

ci-early: ci-flow
	$(SIGNOFF) run signoff/hdrr.toml --early $(BUILD)/3_1_place_gp.odb --out build/signoff/ci-early

clean:
	rm -rf $(BUILD)

# Clock trees, routing, GDS, views and sign-off
include flow/backend.mk
include flow/reports.mk
include flow/picture.mk
include flow/handoff.mk
include flow/review.mk
include flow/eco.mk
