#!/usr/bin/env bash
# ============================================================================
# run.sh : equivalence proof of one RTL mutant
# ============================================================================
# Usage: run.sh PROOF [CASE...]. The proof compares the RTL with a mutant made
# from a copy of it, to which patches from tests/cases/ may be applied first.
# Exit status: 0 proved, 1 a counterexample, 2 the proof could not run or
# ended undecided.
set -uo pipefail
cd "$(dirname "$0")/../.."

PROOF=${1:-}
CASES=("${@:2}")
OUT=${FORMAL_OUT:-build/formal/$PROOF}
TIMEOUT=${FORMAL_TIMEOUT:-1800}

error() {
    echo "FORMAL ERROR: $*"
    exit 2
}

for tool in sby yosys yosys-abc patch timeout; do
    command -v $tool >/dev/null || error "$tool not found"
done
[ -f "tests/formal/$PROOF.sby" ] || error "no proof tests/formal/$PROOF.sby"
for case in "${CASES[@]}"; do
    [ -f "$case" ] || error "case $case is missing"
done

# ----------------------------------------------------------------------------
# Copy of the RTL for the mutant
# ----------------------------------------------------------------------------
rm -rf "$OUT"
mkdir -p "$OUT/mutant"
cp -r rtl "$OUT/mutant/"
for case in "${CASES[@]}"; do
    patch --quiet --fuzz=0 -p1 -d "$OUT/mutant" < "$case" > "$OUT/patch.log" 2>&1 \
        || { cat "$OUT/patch.log"; error "case $case does not apply to the RTL"; }
    echo "Case: $case applied to the mutant's copy of the RTL"
done

root=$(pwd)
{
    cat "tests/formal/$PROOF.sby"
    echo
    echo "[files]"
    for file in rtl/*.sv; do
        echo "$root/$file"
    done
    echo "$root/tests/formal/$PROOF.sv"
    echo "$root/tests/formal/lose_reset.tcl"
    echo "$root/tests/formal/clock_gate_cell.v"
    for file in "$OUT"/mutant/rtl/*.sv; do
        echo "mutant/$(basename "$file") $root/$file"
    done
} > "$OUT/$PROOF.sby"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
start=$(date +%s)
timeout $TIMEOUT sby -f -d "$OUT/work" "$OUT/$PROOF.sby" > "$OUT/sby.log" 2>&1
ran=$?
grep -E "summary|engine_0: (Status|Warning)|DONE" "$OUT/sby.log" | sed 's/^SBY *[0-9:]* *//'
echo "Run time: $(( $(date +%s) - start )) s"
[ $ran -ne 124 ] || error "proof timed out after $TIMEOUT s"

status=$(cat "$OUT/work/status" 2>/dev/null | awk '{print $1}')
case "$status" in
    PASS) echo "FORMAL PASS: $PROOF, the mutant changes no output"; exit 0 ;;
    FAIL) echo "FORMAL FAIL: $PROOF, counterexample in $OUT/work/engine_0"; exit 1 ;;
    *)    error "proof ended with status '${status:-none}', see $OUT/sby.log" ;;
esac
