#!/usr/bin/env bash
# Testbench's gray_mix test on the patched RTL with forced mixed captures, in Verilator
set -uo pipefail
cd "$(dirname "$0")/../.."

SRC=${ECO_SRC:?ECO_SRC not set}
OUT=${CHECK_DIR:-$SRC/../gray_mix}
PERIOD_NS=0.84175

fail() {
    echo "eco-gray-mix: FAIL: $*"
    exit 1
}

for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$SRC/design.json" ] || fail "$SRC/design.json not found"

# Paths in the copied design.json already point into the copy.
read -r -a sources <<< "$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))' "$SRC/design.json")" \
    || fail "cannot read $SRC/design.json"

rm -rf "$OUT"
mkdir -p "$OUT"
start=$(date +%s)

# The run is short, so neither Verilator nor the C++ compiler optimises.
# Verilator's own passes take over a minute on the testbench otherwise.
if ! verilator -O0 --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module hdrr_tb --Mdir "$OUT/obj" -o gray_mix --build-jobs 4 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        tests/eco_gray_mix/icg_model.sv "$SRC"/rtl/models/*.sv "${sources[@]}" \
        tests/eco_gray_mix/gray_mix_probe.sv > "$OUT/build.log" 2>&1; then
    grep -i error "$OUT/build.log" | head -20
    fail "build failed, see $OUT/build.log"
fi

# Two phases of clk_rx, so the move meets the write side's edges at two points
pids=()
for phase in 0.81 0.37; do
    timeout 300 "$OUT/obj/gray_mix" +test=gray_mix +rx_phase=$phase +hclk_offset=1.1 \
        +period_ns=$PERIOD_NS > "$OUT/run_$phase.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

result=PASS
for phase in 0.81 0.37; do
    log=$OUT/run_$phase.log
    counts=$(grep -m1 "^GRAY MIX moves" "$log")
    echo "rx_phase $phase: ${counts:-no probe counts}"
    grep -m1 "BENCH FAIL\|GRAY MIX ERROR" "$log"
    if grep -q "BENCH FAIL\|GRAY MIX ERROR" "$log" || ! grep -q "^BENCH PASS" "$log"; then
        result=FAIL
    fi
    mixes=$(echo "$counts" | sed -n 's/.*mixed captures \([0-9]*\).*/\1/p')
    if [ "${mixes:-0}" -eq 0 ]; then
        echo "rx_phase $phase: no mixed capture forced"
        result=FAIL
    fi
done
[ $status -eq 0 ] || result=FAIL

[ $result = PASS ] || fail "see $OUT/run_*.log"
echo "eco-gray-mix: PASS ($(( $(date +%s) - start )) s)"
