# ============================================================================
# scan_no_lockup.tcl : lockup latches taken out of the scan chains
# ============================================================================
# Each lockup latch is replaced by a plain link from the launching flop. The
# chain check must find a domain change without a latch, and the shift
# simulation a lost bit when the capturing clock lags.

set block [ord::get_db_block]

set latches {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        lappend latches $inst
    }
}
if {![llength $latches]} {
    error "no lockup latch to remove"
}

foreach latch $latches {
    set input  [[$latch findITerm D] getNet]
    set output [[$latch findITerm Q] getNet]
    set reset  [[$latch findITerm RESET_B] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach iterm [$reset getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    puts "Removed lockup latch [$latch getName]"
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $output
    odb::dbNet_destroy $reset
}
