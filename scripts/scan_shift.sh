#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist through every chain
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/hdrr}
OUT=${CHECK_DIR:-$BUILD_DIR}/scan_shift
CHAINS=${CHAINS:-$BUILD_DIR/scan_chains.txt}
CELLS=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
models=()
for model in SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    [ -f "$CELLS/asap7sc7p5t_$model.v" ] || fail "kit cell model $CELLS/asap7sc7p5t_$model.v not found"
    models+=("$CELLS/asap7sc7p5t_$model.v")
done
[ -f "$CELLS/empty.v" ] || fail "kit model $CELLS/empty.v not found"
[ -f "$CHAINS" ] || fail "chain list $CHAINS not found"
mkdir -p "$OUT"
start=$(date +%s)

# Netlist: the final one once routing has written it, else the placed
# database's, which already holds the stitched chains.
if [ -n "${NETLIST:-}" ]; then
    netlist=$NETLIST
elif [ -f "$BUILD_DIR/final.v" ]; then
    netlist=$BUILD_DIR/final.v
else
    command -v openroad >/dev/null || fail "openroad not found"
    [ -f "$BUILD_DIR/3_place.odb" ] || fail "$BUILD_DIR/3_place.odb not found"
    printf 'read_db %s\nwrite_verilog %s\n' "$BUILD_DIR/3_place.odb" "$OUT/place.v" > "$OUT/write_verilog.tcl"
    openroad -no_init -exit "$OUT/write_verilog.tcl" > "$OUT/write_verilog.log" 2>&1 \
        || fail "write_verilog failed, see $OUT/write_verilog.log"
    netlist=$OUT/place.v
fi
[ -f "$netlist" ] || fail "netlist $netlist not found"
echo "netlist $netlist, chains $CHAINS"

# The kit has Verilog models for RVT cells only. LVT and SLVT cells have the
# same function, so the simulated copy names the RVT model.
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$OUT/netlist_rvt.v"

# Every scan flop must be on a chain
flops=$(grep -cE '^ *SDFH' "$OUT/netlist_rvt.v")
plusargs=()
listed=0
chain_count=0
while read -r keyword index domain length _; do
    [ "$keyword" = chain ] || continue
    [ "$index" = "$chain_count" ] || fail "chain $index listed out of order in $CHAINS"
    plusargs+=("+length$index=$length")
    listed=$((listed + length))
    chain_count=$((chain_count + 1))
    echo "chain $index: $domain, $length stages"
done < "$CHAINS"
[ "$chain_count" -eq 8 ] || fail "$chain_count chains in $CHAINS, 8 expected"
[ "$listed" -eq "$flops" ] || fail "$flops SDFH cells in the netlist, $listed on the listed chains"

if ! iverilog -g2012 -o "$OUT/scan.vvp" -s hdrr_scan_tb tests/scan/hdrr_scan_tb.sv \
        "$OUT/netlist_rvt.v" rtl/models/*.sv "${models[@]}" "$CELLS/empty.v" \
        > "$OUT/compile.log" 2>&1; then
    grep -i error "$OUT/compile.log" | head -20
    fail "compile failed, see $OUT/compile.log"
fi

timeout 1800 vvp -n "$OUT/scan.vvp" "+chains=$chain_count" "${plusargs[@]}" > "$OUT/run.log" 2>&1
status=$?
grep -E "^chain|SCAN" "$OUT/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $OUT/run.log"
grep -q "SCAN FAIL" "$OUT/run.log" && fail "see $OUT/run.log"
grep -q "^SCAN PASS" "$OUT/run.log" || fail "no verdict in $OUT/run.log"
echo "SCAN PASS ($(( $(date +%s) - start )) s)"
