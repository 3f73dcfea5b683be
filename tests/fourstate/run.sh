#!/usr/bin/env bash
# ============================================================================
# run.sh : Icarus four-state simulation of the reset
# ============================================================================
# Exit status: 0 pass, 1 an output unknown after reset, 2 the check could not
# run. An optional case from tests/cases/ is applied to a scratch copy first:
# a patch to the RTL, or with --netlist a sed script to the netlist.
set -uo pipefail
cd "$(dirname "$0")/../.."

NETLIST=
if [ "${1:-}" = "--netlist" ]; then
    NETLIST=${2:-}
    shift 2 || true
fi
CASE=${1:-}
OUT=${FOURSTATE_OUT:-build/checks/fourstate}
CYCLES=${FOURSTATE_CYCLES:-2000}
TIMEOUT=${FOURSTATE_TIMEOUT:-900}

error() {
    echo "FOURSTATE ERROR: $*"
    exit 2
}

# ----------------------------------------------------------------------------
# Tools and models
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3 patch timeout; do
    command -v $tool >/dev/null || error "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || error "PDK_ROOT is not set"

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
MODELS=(
    $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
for model in "${MODELS[@]}"; do
    [ -f "$model" ] || error "kit model $model is missing"
done

if [ -n "$NETLIST" ]; then
    [ -f "$NETLIST" ] || error "netlist $NETLIST is missing"
    FILES=
else
    FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || error "design.json gives no RTL files"
fi
for file in $FILES; do
    [ -f "$file" ] || error "RTL file $file is missing"
done

# ----------------------------------------------------------------------------
# Scratch copy of the RTL or netlist for a bad case
# ----------------------------------------------------------------------------
rm -rf "$OUT"
mkdir -p "$OUT"
ROOT=.
if [ -n "$CASE" ] && [ -n "$NETLIST" ]; then
    [ -f "$CASE" ] || error "case $CASE is missing"
    sed -E -f "$CASE" "$NETLIST" > $OUT/case_netlist.v || error "case $CASE does not apply to the netlist"
    cmp -s "$NETLIST" $OUT/case_netlist.v && error "case $CASE changes nothing in $NETLIST"
    NETLIST=$OUT/case_netlist.v
    echo "Case: $CASE applied to a copy in $NETLIST"
elif [ -n "$CASE" ]; then
    [ -f "$CASE" ] || error "case $CASE is missing"
    ROOT=$OUT/case
    mkdir -p $ROOT
    cp -r rtl $ROOT/
    patch --quiet --fuzz=0 -p1 -d $ROOT < "$CASE" > $OUT/patch.log 2>&1 \
        || { cat $OUT/patch.log; error "case $CASE does not apply to the RTL"; }
    echo "Case: $CASE applied to a copy in $ROOT"
fi
SOURCES=()
SIM_FLAGS=()
for file in $FILES; do
    SOURCES+=("$ROOT/$file")
done

# Every flop of the netlist is wrapped with 0.1 ns from clock to Q. The
# kit's models give it zero, and the clock tree's zero-delay buffers then
# reach some flops a delta cycle after their drivers have switched, so that
# bits are lost.
if [ -n "$NETLIST" ]; then
    others=$(grep -oE '^ *sg13g2_[a-z0-9_]*df[a-z0-9_]* ' "$NETLIST" | sort -u | grep -vE 'sg13g2_sdfrbpq_[12] $' | xargs)
    [ -z "$others" ] || error "flops of types $others have no delayed wrapper"
    sed -E 's/^( *)sg13g2_sdfrbpq_([0-9]+) /\1fourstate_sdfrbpq #(.DRIVE(\2)) /' "$NETLIST" > $OUT/netlist.v \
        || error "no copy of $NETLIST written"
    echo "Netlist: $NETLIST, $(grep -c '^ *fourstate_sdfrbpq ' $OUT/netlist.v) flops wrapped with 0.1 ns from clock to Q"
    SOURCES=($OUT/netlist.v tests/fourstate/delayed_flops.v)
    SIM_FLAGS=(+scan_out_free)
fi

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# FUNCTIONAL selects the SRAM model's plain behavioural core. The cell models'
# specify blocks are not read, so their delayed pins are copies of the pins.
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o $OUT/fourstate.vvp \
    tests/fourstate/fourstate_tb.sv "${SOURCES[@]}" "${MODELS[@]}" > $OUT/compile.log 2>&1
compiled=$?

# Icarus reports the cell library's specify paths that it skips; only the
# lines on project files are listed here
grep -v "^$KIT/" $OUT/compile.log | sed "s|^$ROOT/||" > $OUT/compile_rtl.log
echo "Icarus messages on the design and testbench: $(wc -l < $OUT/compile_rtl.log) (in $OUT/compile_rtl.log)"
sed -E 's/^[^:]+:[0-9]+: //; s/\(the process will be sensitive.*//' $OUT/compile_rtl.log | sort | uniq -c
[ $compiled -eq 0 ] || error "Icarus rejected the sources (exit $compiled), see $OUT/compile.log"

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
timeout $TIMEOUT vvp -n $OUT/fourstate.vvp +cycles=$CYCLES "${SIM_FLAGS[@]}" > $OUT/sim.log 2>&1
simulated=$?
grep -v "^VCD\|^\$finish" $OUT/sim.log | grep -v "finish called"
echo "Run time: $(( $(date +%s) - start )) s"
[ $simulated -ne 124 ] || error "simulation timed out after $TIMEOUT s"
[ $simulated -eq 0 ] || error "vvp exited with $simulated"

verdict=$(grep '^FOURSTATE ' $OUT/sim.log | tail -1)
case "$verdict" in
    "FOURSTATE PASS"*) exit 0 ;;
    "FOURSTATE FAIL"*) exit 1 ;;
    "FOURSTATE ERROR"*) exit 2 ;;
    *)                 error "no verdict in $OUT/sim.log" ;;
esac
