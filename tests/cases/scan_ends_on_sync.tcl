# ============================================================================
# scan_ends_on_sync.tcl : scan chain 0 ending on a synchronizer first stage
# ============================================================================
# The main reset synchronizer's first stage is taken out of its chain and
# put last on chain 0, ahead of scan_out[0]. The chain check must fail.

set block [ord::get_db_block]

set stage ""
foreach inst [$block getInsts] {
    if {[string match {u_main_reset.stage1$*} [$inst getName]]
        && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set stage $inst
    }
}
if {$stage eq ""} {
    error "no first stage of u_main_reset"
}

# Out of its own chain
set stage_input [$stage findITerm SCD]
set ahead [$stage_input getNet]
foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $ahead
    }
}

# Last on chain 0, behind the port buffer if there is one
set port [$block findBTerm "scan_out\[0\]"]
set sink $port
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
    }
}
set last [$sink getNet]
$stage_input disconnect
$stage_input connect $last
$sink disconnect
$sink connect [[$stage findITerm Q] getNet]
puts "Chain 0 now ends on [$stage getName]"
