#!/usr/bin/env bash
# ============================================================================
# run.sh : Icarus four-state simulation of the reset
# ============================================================================
# Exit status: 0 pass, 1 an output unknown after reset, 2 the check could not
# run. An optional patch from tests/cases/ is applied to a scratch copy of the
# RTL first.
set -uo pipefail
cd "$(dirname "$0")/../.."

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

FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || error "design.json gives no RTL files"
for file in $FILES; do
    [ -f "$file" ] || error "RTL file $file is missing"
done

# ----------------------------------------------------------------------------
# Scratch copy of the RTL for a bad case
# ----------------------------------------------------------------------------
rm -rf "$OUT"
mkdir -p "$OUT"
ROOT=.
if [ -n "$CASE" ]; then
    [ -f "$CASE" ] || error "case $CASE is missing"
    ROOT=$OUT/case
    mkdir -p $ROOT
    cp -r rtl $ROOT/
    patch --quiet --fuzz=0 -p1 -d $ROOT < "$CASE" > $OUT/patch.log 2>&1 \
        || { cat $OUT/patch.log; error "case $CASE does not apply to the RTL"; }
    echo "Case: $CASE applied to a copy in $ROOT"
fi
SOURCES=()
for file in $FILES; do
    SOURCES+=("$ROOT/$file")
done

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
echo "Icarus messages on the RTL and testbench: $(wc -l < $OUT/compile_rtl.log) (in $OUT/compile_rtl.log)"
sed -E 's/^[^:]+:[0-9]+: //; s/\(the process will be sensitive.*//' $OUT/compile_rtl.log | sort | uniq -c
[ $compiled -eq 0 ] || error "Icarus rejected the sources (exit $compiled), see $OUT/compile.log"

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
timeout $TIMEOUT vvp -n $OUT/fourstate.vvp +cycles=$CYCLES > $OUT/sim.log 2>&1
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
