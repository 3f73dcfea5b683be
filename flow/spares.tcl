# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================
# Placed after the power grid and before global placement, FIRM, so that the
# placer works round them.

source $::env(FLOW_DIR)/flow/spare_layout.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set um    [expr {double([$block getDbUnitsPerMicron])}]

set sites [spare::read_sites $::env(FLOW_DIR)/flow/spare_sites.txt]

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    utl::error FLW 800 "Port clk has no net for the spare flops"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "placement blockage"]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "bank [$inst getName]"]
    }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set created  {}
set tie_nets {}
set clusters [dict create]
set area     0.0
foreach site $sites {
    lassign $site cluster unit x y
    if {[catch {spare::plan $cluster [expr {round($x * $um)}] [expr {round($y * $um)}]} plan]} {
        utl::error FLW 801 "Spare site: $plan"
    }

    # Every cell on its row and site grid, clear of the keep-outs and of the
    # clusters before it
    foreach cell [dict get $plan cells] {
        lassign $cell name master_name cell_x cell_y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
            utl::error FLW 802 "Spare $name: no master $master_name, or the name is taken"
        }
        set x1 [expr {$cell_x + [$master getWidth]}]
        set y1 [expr {$cell_y + [$master getHeight]}]
        set row [spare::row_at $cell_x $cell_y]
        if {$row eq "NULL" || $x1 > [[$row getBBox] xMax]
            || ($cell_x - [lindex [$row getOrigin] 0]) % [[$row getSite] getWidth]} {
            utl::error FLW 803 "Spare $name is off the rows or the site grid"
        }
        foreach keepout [concat $keepouts $created] {
            lassign $keepout bx0 by0 bx1 by1 what
            if {$cell_x < $bx1 && $bx0 < $x1 && $cell_y < $by1 && $by0 < $y1} {
                utl::error FLW 804 "Spare $name overlaps $what"
            }
        }

        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {[$box xMin] != $cell_x || [$box yMin] != $cell_y} {
            utl::error FLW 805 "Spare $name landed at ([$box xMin], [$box yMin]), not ($cell_x, $cell_y)"
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($um * $um)}]
    }
    foreach cell [dict get $plan cells] {
        set inst [$block findInst [lindex $cell 0]]
        set box [$inst getBBox]
        lappend created [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "spare [$inst getName]"]
    }

    # Inputs on their tie cells, the flops' clocks on clk, outputs open
    foreach tie [dict get $plan ties] {
        set loads [lassign $tie tie_name master_name]
        set net [odb::dbNet_create $block ${tie_name}_net]
        set tie_inst [$block findInst $tie_name]
        [$tie_inst findITerm [spare::outputs $master_name]] connect $net
        foreach load $loads {
            lassign $load name pin
            [[$block findInst $name] findITerm $pin] connect $net
        }
        lappend tie_nets $net
    }
    foreach load [dict get $plan clock] {
        lassign $load name pin
        [[$block findInst $name] findITerm $pin] connect $clock_net
    }
    dict incr clusters $unit
}

# ----------------------------------------------------------------------------
# Kept from repair
# ----------------------------------------------------------------------------
# Supplies first, since global_connect skips a dont_touch cell. The flops
# stay free, because a dont_touch flop stops the tree builder (ODB-0370)
# when it takes their clock pins onto the tree.
global_connect
set flops 0
set kept 0
foreach inst [$block getInsts] {
    if {![string match $spare::prefix* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] eq $spare::flop} {
        incr flops
        continue
    }
    $inst setDoNotTouch 1
    incr kept
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set by_unit {}
dict for {unit count} $clusters {
    lappend by_unit "$unit $count"
}
puts [format "Spare cells: %d clusters, %d cells (%d flops, %d dont_touch), %.0f um2, %d tie nets" \
    [llength $sites] [expr {$flops + $kept}] $flops $kept $area [llength $tie_nets]]
puts "Spare clusters by unit: [join $by_unit {, }]"
