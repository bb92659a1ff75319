#!/bin/bash
# Trial, not part of the flow: scan chains ordered by clock leaf, then the
# flow's own repair stages from the tree to global route.
#
#   flow/trials/scan_by_leaf.sh SOURCE_BUILD TRIAL_BUILD [THREADS]
#
# SOURCE_BUILD is a build folder (for example build/hdrr) that holds
# 4_1_cts.odb and scan_chains.txt. TRIAL_BUILD must not exist yet. Run from
# the project's root. Each stage's log and time go to TRIAL_BUILD, which then
# holds 4_2_cts.odb, 4_cts.odb, 5_1_1_grt.odb and 5_1_grt.odb. The settings
# are those of the Makefile and flow/backend.mk.
set -euo pipefail
source_build=$(realpath "$1")
trial_build=$2
threads=${3:-4}
if [ -e "$trial_build" ]; then
    echo "$trial_build exists" >&2
    exit 1
fi
for file in 4_1_cts.odb scan_chains.txt; do
    test -s "$source_build/$file" || { echo "$source_build/$file is missing" >&2; exit 1; }
done
mkdir -p "$trial_build"
trial_build=$(realpath "$trial_build")
export FLOW_DIR=flow SOURCE_DIR=$source_build BUILD_DIR=$trial_build
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export SDC_FUNC=flow/sdc/hdrr_func.sdc SDC_SHIFT=flow/sdc/hdrr_shift.sdc
setting() {
    make -s --no-print-directory --eval='print-%: ; @echo $($*)' print-$1
}
export MIN_ROUTING_LAYER=$(setting MIN_ROUTING_LAYER)
export MAX_ROUTING_LAYER=$(setting MAX_ROUTING_LAYER)
export HOLD_MARGIN_PS=$(setting HOLD_MARGIN_PS)
export ROUTING_ADJUSTMENTS=$(setting ROUTING_ADJUSTMENTS)
export TMPDIR=${TMPDIR:-/tmp}
for stage in scan_by_leaf cts_repair cts_shift global_route global_route_shift; do
    script=flow/scripts/$stage.tcl
    if [ $stage = scan_by_leaf ]; then
        script=flow/trials/scan_by_leaf.tcl
    fi
    start=$(date +%s)
    if ! openroad -threads "$threads" -no_init -exit $script > "$trial_build/$stage.log" 2>&1; then
        tail -n 20 "$trial_build/$stage.log"
        echo "$stage failed, see $trial_build/$stage.log" >&2
        exit 1
    fi
    echo "$stage $(( $(date +%s) - start )) s" | tee -a "$trial_build/runtimes.txt"
done
grep -H "hold buffers\|scan by leaf" "$trial_build"/*.log
