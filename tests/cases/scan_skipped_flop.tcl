# ============================================================================
# scan_skipped_flop.tcl : scan chain 3 with one flop left out
# ============================================================================
# The 501st flop from the end of chain 3 is bypassed: the flop after it takes
# its scan input from the flop before it. The chain check must find a flop on
# no chain, and the shift simulation a chain one cycle short.

set block [ord::get_db_block]

set chain {}
set net [[$block findBTerm "scan_out\[3\]"] getNet]
while {[llength $chain] < 502} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        continue
    }
    lappend chain $driver
    set net [[$driver findITerm SCD] getNet]
}

set later   [lindex $chain 499]
set skipped [lindex $chain 500]
set scan_input [$later findITerm SCD]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SCD] getNet]
puts "Chain 3 bypasses [$skipped getName]"
