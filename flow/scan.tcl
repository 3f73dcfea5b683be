# ============================================================================
# scan.tcl : scan flop replacement and chain settings
# ============================================================================
# scan_replace runs before the power grid exists, because it crashes on this
# kit once the grid is built. The chains are stitched here in the order the
# architect picks, which leaves no scan pin open; ordering by placement and
# lockup latches between the clock domains come with the clock tree.

# Spare cells come later, with the power grid, so that neither scan
# replacement nor this stitching sees the spare flops
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 902 "Spare cell [$inst getName] exists before scan replacement"
    }
}

set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix \
    -scan_enable_name_pattern {scan_en} \
    -scan_in_name_pattern {scan_in[{}]} \
    -scan_out_name_pattern {scan_out[{}]}
report_dft_config

scan_replace

# Every flop must now be a scan flop
set plain_flops {}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}
puts "Scan flops: $scan_flops, flops left without scan: [llength $plain_flops]"
if {[llength $plain_flops]} {
    utl::error FLW 901 "Flops without scan after scan_replace: [lrange $plain_flops 0 9]"
}

execute_dft_plan
