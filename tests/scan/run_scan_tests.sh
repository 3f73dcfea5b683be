#!/usr/bin/env bash
# ============================================================================
# run_scan_tests.sh : chain check and shift simulation, good and bad inputs
# ============================================================================
# usage: run_scan_tests.sh DATABASE CHAIN_REPORT WORK_DIR
# Needs PLATFORM_DIR, SRAM_VIEWS and FLOW_DIR as the Makefile exports them.
# Good inputs must pass and every bad input must fail.
set -uo pipefail

if [ "$#" -ne 3 ]; then
    echo "usage: run_scan_tests.sh DATABASE CHAIN_REPORT WORK_DIR" >&2
    exit 2
fi
database="$1"
report="$2"
work="$3"
here="$(cd "$(dirname "$0")" && pwd)"
cases="$here/../cases"
openroad="openroad -no_splash -exit"
mkdir -p "$work"

results="$work/results.txt"
: > "$results"

# Runs a command and records whether it passed or failed as wanted. A run
# counts only with its verdict line, so that a crash is neither.
expect() {
    local wanted="$1" name="$2" log="$3"
    shift 3
    "$@" > "$log" 2>&1
    local status=$?
    local verdict=none
    if grep -q -E '^(Scan chain check|Scan shift simulation): PASS' "$log"; then
        verdict=pass
    fi
    if grep -q -E '^(Scan chain check|Scan shift simulation): FAIL' "$log"; then
        verdict=fail
    fi
    local line
    if [ "$wanted" = pass ] && [ "$status" -eq 0 ] && [ "$verdict" = pass ]; then
        line="ok    $name passes"
    elif [ "$wanted" = fail ] && [ "$status" -ne 0 ] && [ "$verdict" = fail ]; then
        line="ok    $name fails: $(grep -m1 -E '^FAIL' "$log" || tail -1 "$log")"
    else
        line="MISS  $name: expected to $wanted, exit status $status, verdict $verdict (see $log)"
    fi
    echo "$line"
    echo "$line" >> "$results"
}

# ----------------------------------------------------------------------------
# Netlists: the stitched one and the bad ones
# ----------------------------------------------------------------------------
SCAN_DB="$database" SCAN_NETLIST="$work/good.v" \
    $openroad "$here/write_netlist.tcl" > "$work/good_netlist.log" 2>&1 || {
    echo "FAIL could not write the netlist of $database"
    exit 1
}
for case in scan_skipped_flop scan_no_lockup; do
    SCAN_DB="$database" SCAN_CASE="$cases/$case.tcl" SCAN_NETLIST="$work/$case.v" \
        $openroad "$here/write_netlist.tcl" > "$work/${case}_netlist.log" 2>&1 || {
        echo "FAIL could not write the netlist of case $case"
        exit 1
    }
done

# ----------------------------------------------------------------------------
# Chain check
# ----------------------------------------------------------------------------
SCAN_DB="$database" expect pass "chain check on the database" "$work/check_database.log" \
    $openroad "$here/check_chains.tcl"
SCAN_NETLIST="$work/good.v" expect pass "chain check on the netlist" "$work/check_netlist.log" \
    $openroad "$here/check_chains.tcl"
for case in scan_skipped_flop scan_no_lockup scan_ends_on_sync scan_spare_on_chain; do
    SCAN_DB="$database" SCAN_CASE="$cases/$case.tcl" \
        expect fail "chain check on $case" "$work/check_$case.log" $openroad "$here/check_chains.tcl" &
done
wait

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
# Two runs at a time. The missing lockup latch loses a bit only where the
# capturing clock lags, which one of the two skews gives. With test_mode low
# the reset synchronizers' shifted zeros reset their domains.
expect pass "shift simulation" "$work/shift_good.log" \
    "$here/run_shift.sh" "$work/good.v" "$report" "$work/shift_good" &
expect fail "shift simulation on scan_skipped_flop" "$work/shift_scan_skipped_flop.log" \
    env SCAN_SKEWS=0 "$here/run_shift.sh" "$work/scan_skipped_flop.v" "$report" "$work/shift_scan_skipped_flop" &
wait
expect fail "shift simulation on scan_no_lockup" "$work/shift_scan_no_lockup.log" \
    "$here/run_shift.sh" "$work/scan_no_lockup.v" "$report" "$work/shift_scan_no_lockup" &
expect fail "shift simulation with test_mode low" "$work/shift_test_mode_low.log" \
    env SCAN_SKEWS=0 "$here/run_shift.sh" "$work/good.v" "$report" "$work/shift_test_mode_low" +test_mode=0 &
wait

misses=$(grep -c '^MISS' "$results")
if [ "$(wc -l < "$results")" -ne 10 ] || [ "$misses" -ne 0 ]; then
    echo "Scan tests: FAIL, $misses misses of $(wc -l < "$results") results"
    exit 1
fi
echo "Scan tests: PASS"
