#!/usr/bin/env bash
# ============================================================================
# run_shift.sh : scan shift simulation of a stitched netlist
# ============================================================================
# usage: run_shift.sh NETLIST CHAIN_REPORT WORK_DIR [PLUSARG...]
# The expected chain lengths come from the stitching report. Each skew in
# SCAN_SKEWS (ns, ring_clk against clk) is a run of its own, and every run
# must pass.
set -euo pipefail

if [ "$#" -lt 3 ]; then
    echo "usage: run_shift.sh NETLIST CHAIN_REPORT WORK_DIR [PLUSARG...]" >&2
    exit 2
fi
netlist="$1"
report="$2"
work="$3"
shift 3
skews="${SCAN_SKEWS:-5 -5}"
here="$(cd "$(dirname "$0")" && pwd)"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

for file in "$netlist" "$report" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file is missing" >&2
        exit 1
    fi
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models with a clock-to-output delay
# ----------------------------------------------------------------------------
# The kit's flops and latches switch Q in the same time step as their clock.
# A flop behind a clock gate or a tree buffer then samples its neighbour's
# new value and the chain loses a bit, so Q gets 1 ns in a run-time copy.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(1) (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #(1) (Q' "$work/sg13g2_stdcell_q_delay.v" || true)
if [ "$delayed" -lt 20 ]; then
    echo "FAIL only $delayed flop and latch outputs delayed in the cell models" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Expected lengths
# ----------------------------------------------------------------------------
lengths=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ { printf "+length%s=%s ", $1, $2; count++ }
               END { if (count != 8) exit 1 }' "$report") || {
    echo "FAIL $report does not list eight chains" >&2
    exit 1
}
echo "Expected: $lengths"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$here/scan_shift_tb.sv" "$netlist" \
    "$work/sg13g2_stdcell_q_delay.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || {
    tail -20 "$work/compile.log"
    echo "FAIL compilation"
    exit 1
}
echo "Compiled in $(( $(date +%s) - start )) s"

# Runs at different skews side by side
start=$(date +%s)
for skew in $skews; do
    vvp -n "$work/scan_shift.vvp" +skew_ns="$skew" $lengths "$@" > "$work/shift_skew${skew}.log" 2>&1 &
done
wait

status=0
for skew in $skews; do
    log="$work/shift_skew${skew}.log"
    grep -E '^(PASS|FAIL|Shift)' "$log" || true
    if ! grep -q '^Shift run: PASS' "$log"; then
        status=1
    fi
done
echo "Runs took $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
    echo "Scan shift simulation: FAIL"
else
    echo "Scan shift simulation: PASS"
fi
exit $status
