# ============================================================================
# scan_spare_on_chain.tcl : a spare flop spliced into scan chain 3
# ============================================================================
# The first spare flop takes chain 3's bit on SCD ahead of the 100th flop
# from the chain's end and passes it on from Q. The chain check must find a
# spare flop on a chain, with its SCD no longer tied low.

set block [ord::get_db_block]

set spare ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]
        && ($spare eq "" || [$inst getName] < [$spare getName])} {
        set spare $inst
    }
}
if {$spare eq ""} {
    error "no spare flop"
}

set chain {}
set net [[$block findBTerm "scan_out\[3\]"] getNet]
while {[llength $chain] < 100} {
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

set later [lindex $chain end]
set scan_input [$later findITerm SCD]
set chain_net [$scan_input getNet]
$scan_input disconnect
[[$spare findITerm SCD] getNet] setDoNotTouch 0
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $chain_net
set spare_output [odb::dbNet_create $block spare_on_chain_q]
[$spare findITerm Q] connect $spare_output
$scan_input connect $spare_output
puts "Chain 3 passes through [$spare getName] ahead of [$later getName]"
