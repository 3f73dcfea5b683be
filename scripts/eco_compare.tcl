# ============================================================================
# eco_compare.tcl : slack and net loads of a routed database, one view
# ============================================================================
# Run as: openroad -exit scripts/eco_compare.tcl, with COMPARE_* set in the
# environment. The parasitics are COMPARE_PARASITICS (placement,
# global_route or none) with COMPARE_SPEF read over it. Note that read_spef
# leaves every net that the SPEF lacks without wire, so a mix of extraction
# and estimate must come as one SPEF.

set out $::env(COMPARE_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners slow
foreach lib $::env(COMPARE_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(COMPARE_DB)

set ::clock_tree_built 1
source $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/flow/layer_rc.tcl
set_cmd_units -capacitance fF

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
switch $::env(COMPARE_PARASITICS) {
    placement {
        estimate_parasitics -placement -spef_file $out/estimate.spef
    }
    global_route {
        set_routing_layers -signal Metal2-Metal5
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.50
        set_global_routing_layer_adjustment Metal4 0.15
        set_global_routing_layer_adjustment Metal5 0.15
        global_route -guide_file $out/route.guide
        estimate_parasitics -global_routing -spef_file $out/estimate.spef
    }
}
if {$::env(COMPARE_SPEF) ne ""} {
    read_spef -corner slow $::env(COMPARE_SPEF)
}

# ----------------------------------------------------------------------------
# Setup slack, worst endpoints first
# ----------------------------------------------------------------------------
set scene [sta::find_scene slow]
set handle [open $out/summary.txt w]
puts $handle [format "setup WNS %.4f ns TNS %.4f ns" \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
close $handle

set handle [open $out/endpoints.tsv w]
foreach end [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 \
                 -sort_by_slack] {
    puts $handle [format "%.4f\t%s\t%s" [expr {[$end slack] * 1e9}] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}
close $handle

# ----------------------------------------------------------------------------
# Wire and pin load of every net (fF)
# ----------------------------------------------------------------------------
set handle [open $out/nets.tsv w]
foreach net [get_nets *] {
    puts $handle [format "%s\t%.4f\t%.4f" [get_full_name $net] \
        [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}] \
        [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}]]
}
close $handle

# ----------------------------------------------------------------------------
# Full paths to the endpoints listed in COMPARE_ENDPOINTS
# ----------------------------------------------------------------------------
if {$::env(COMPARE_ENDPOINTS) ne ""} {
    set handle [open $::env(COMPARE_ENDPOINTS)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $names {
        report_checks -path_delay max -to [get_pins $name] -fields {slew cap fanout} \
            -digits 4 >> $out/paths.rpt
    }
}
