#!/usr/bin/env bash
# Four-state Icarus run of the RTL: no control output unknown after a reset
set -uo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${RTL_DIR:-rtl}
OUT=${CHECK_DIR:-${BUILD_DIR:-build/hdrr}}/xcheck
SEQ_MODEL=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# Older Icarus releases cannot elaborate the RTL's constant functions.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found $(iverilog -V 2>&1 | head -1)"

[ -f "$SEQ_MODEL" ] || fail "kit cell model $SEQ_MODEL not found"

# RTL in design.json order, taken from RTL_DIR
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

# The kit's ICG model is read by path. Its specify blocks draw "sorry"
# notes from Icarus, which are kept in the log.
if ! iverilog -g2012 -o "$OUT/xcheck.vvp" -s hdrr_xcheck_tb \
        tests/xcheck/hdrr_xcheck_tb.sv "${sources[@]}" rtl/models/*.sv "$SEQ_MODEL" \
        > "$OUT/compile.log" 2>&1; then
    grep -i error "$OUT/compile.log" | head -20
    fail "compile failed, see $OUT/compile.log"
fi

timeout 900 vvp -n "$OUT/xcheck.vvp" > "$OUT/run.log" 2>&1
status=$?
grep -E "STATUS|video running|cycles|XCHECK" "$OUT/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $OUT/run.log"
grep -q "XCHECK FAIL" "$OUT/run.log" && fail "see $OUT/run.log"
grep -q "^XCHECK PASS" "$OUT/run.log" || fail "no verdict in $OUT/run.log"
echo "XCHECK PASS ($(( $(date +%s) - start )) s)"
