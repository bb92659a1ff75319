#!/usr/bin/env bash
# Latency from the elastic buffer's read address to the transmit pins, RTL in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${RTL_DIR:-rtl}
OUT=${CHECK_DIR:-${BUILD_DIR:-build/hdrr}}/latency
SEQ_MODEL=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "LATENCY FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# Older Icarus releases cannot elaborate the RTL's constant functions.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found $(iverilog -V 2>&1 | head -1)"

[ -f "$SEQ_MODEL" ] || fail "kit cell model $SEQ_MODEL not found"

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
sources=()
for file in $files; do
    source="$RTL_DIR/${file#rtl/}"
    [ -f "$source" ] || fail "$source not found"
    sources+=("$source")
done

mkdir -p "$OUT"
start=$(date +%s)

if ! iverilog -g2012 -o "$OUT/latency.vvp" -s hdrr_latency_tb \
        tests/latency/hdrr_latency_tb.sv "${sources[@]}" rtl/models/*.sv "$SEQ_MODEL" \
        > "$OUT/compile.log" 2>&1; then
    grep -i error "$OUT/compile.log" | head -20
    fail "compile failed, see $OUT/compile.log"
fi

timeout 600 vvp -n "$OUT/latency.vvp" > "$OUT/run.log" 2>&1
status=$?
grep -E "cycles|LATENCY" "$OUT/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $OUT/run.log"
grep -q "LATENCY FAIL" "$OUT/run.log" && fail "see $OUT/run.log"
grep -q "^LATENCY PASS" "$OUT/run.log" || fail "no verdict in $OUT/run.log"
echo "LATENCY PASS ($(( $(date +%s) - start )) s)"
