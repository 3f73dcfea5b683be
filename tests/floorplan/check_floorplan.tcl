# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================
# Reads the placed database and the flow settings. Every fault is listed, and
# any fault fails the check.

set results $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/$::env(FLOW_VARIANT)
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_place.odb"}]
read_db $database
puts "Database: $database"

# A bad case for this check edits the database here
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    puts "Case: $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set um    [expr {double([$block getDbUnitsPerMicron])}]

set width   [$die xMax]
set height  [$die yMax]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}
proc um {dbu} {
    global um
    return [format %.2f [expr {$dbu / $um}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set expected_width  [expr {round($::env(DIE_WIDTH) * $um)}]
set expected_height [expr {round($::env(DIE_HEIGHT) * $um)}]
if {$width != $expected_width || $height != $expected_height} {
    fault "die is [um $width] x [um $height] um, settings give $::env(DIE_WIDTH) x $::env(DIE_HEIGHT)"
}
# The height is rounded to an even number of rows, so it may differ from two
# thirds of the width by one row
set row_height [expr {round(3.78 * $um)}]
if {abs(3 * $height - 2 * $width) > 3 * $row_height} {
    fault "die is not a 3:2 rectangle"
}

# ----------------------------------------------------------------------------
# Rows and supply wires inside the outline
# ----------------------------------------------------------------------------
# Cells draw past their boundaries and the straps' via stacks past the edge
# rails, so the rows keep their inset from the outer edges
set inset_x [expr {round($::env(CORE_INSET_X) * $um)}]
set inset_y [expr {round($::env(CORE_INSET_Y) * $um)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $inset_x || [$box yMin] < $inset_y
        || [$box xMax] > $width - $inset_x || [$box yMax] > $height - $inset_y} {
        fault "row [$row getName] within the inset of an outer edge"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox xMin] < 0 || [$sbox yMin] < 0 || [$sbox xMax] > $width || [$sbox yMax] > $height} {
                fault "[$net getName] supply shape past the outline"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($um * $um)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {0.75 * $width * $height / ($um * $um)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "Utilization over the L: %.2f%% (cells %.0f um2, banks %.0f um2, L %.0f um2)" \
    $utilization $cell_area $macro_area $l_area]

# Before the clock tree the cells that it and hold repair add are counted in
# as an allowance
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        set tree_built 1
        break
    }
}
if {!$tree_built} {
    set cell_area [expr {$cell_area * (1 + $::env(TREE_ALLOWANCE) / 100.0)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
    puts [format "Utilization over the L with a %s%% tree allowance: %.2f%%" \
        $::env(TREE_ALLOWANCE) $utilization]
}
if {abs($utilization - $::env(UTILIZATION_TARGET)) > $::env(UTILIZATION_MARGIN)} {
    fault [format "utilization %.2f%% is outside %s +- %s%%" \
        $utilization $::env(UTILIZATION_TARGET) $::env(UTILIZATION_MARGIN)]
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
proc in_notch {box} {
    global notch_x notch_y
    return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [in_notch [$inst getBBox]]} {
        fault "instance [$inst getName] in the notch"
    }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        fault "row [$row getName] in the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[in_notch $sbox]} {
                fault "[$net getName] supply shape in the notch"
                break
            }
        }
    }
}

# The notch must be blocked for placement and on every routing layer
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
        && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
        && [$box xMax] >= $width && [$box yMax] >= $height} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} {
    fault "no placement blockage covers the notch"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y
        && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
        fault "no routing obstruction covers the notch on [$layer getName]"
    }
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
proc banks_under {hierarchy} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "\\m${hierarchy}\\M" [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set banks {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend banks [lindex $pair 1]
    }
    return $banks
}
proc by_height {insts} {
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
        if {[[$inst getMaster] getName] ne $::env(SRAM)} {
            fault "bank [$inst getName] is a [[$inst getMaster] getName]"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            fault "bank [$inst getName] is placed [$inst getOrient], not R0 or MX"
        }
    }
}
if {[llength $banks] != $::env(SRAM_COUNT)} {
    fault "[llength $banks] banks, $::env(SRAM_COUNT) expected"
}

# A pair faces across a region: lower bank MX (pins up), upper bank R0 (pins
# down), and a region of at least REGION_MIN_HEIGHT between them
proc check_pair {label lower upper} {
    global um
    set low  [$lower getBBox]
    set high [$upper getBBox]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
        fault "$label pair does not face its region ([$lower getOrient] below, [$upper getOrient] above)"
    }
    set region [expr {[$high yMin] - [$low yMax]}]
    if {$region < $::env(REGION_MIN_HEIGHT) * $um} {
        fault "$label region is [um $region] um, under $::env(REGION_MIN_HEIGHT) um"
    }
    puts "$label pair: region [um $region] um"
}

set history1 [banks_under u_history1]
set history2 [banks_under u_history2]
set corr     [banks_under u_corr_store]
if {[llength $history1] != 2 || [llength $history2] != 2 || [llength $corr] != 4} {
    fault "banks by unit: [llength $history1] band-1 history, [llength $history2] band-2 history, [llength $corr] correlation store"
} else {
    # West column, south to north: band-1 history, then the store's pairs
    set column [by_height [concat $history1 $corr]]
    foreach inst $column {
        if {[[$inst getBBox] xMin] != 0} {
            fault "west-column bank [$inst getName] is not flush with the west edge"
        }
    }
    if {[lsort [lrange $column 0 1]] ne [lsort $history1]} {
        fault "band-1 history banks are not the south pair of the west column"
    }
    if {[[[lindex $column 0] getBBox] yMin] != 0} {
        fault "west column does not start at the south edge"
    }
    if {[[[lindex $column end] getBBox] yMax] != $height} {
        fault "west column does not end at the north edge"
    }
    foreach {label index} {"band-1 history" 0 "store banks 0 and 1" 2 "store banks 2 and 3" 4} {
        check_pair $label [lindex $column $index] [lindex $column [expr {$index + 1}]]
    }

    # Band-2 history at the east end of the south arm
    lassign [by_height $history2] lower upper
    foreach inst $history2 {
        if {[[$inst getBBox] xMax] != $width} {
            fault "band-2 history bank [$inst getName] is not flush with the east edge"
        }
    }
    if {[[$lower getBBox] yMin] != 0} {
        fault "band-2 history lower bank is not in the south-east corner"
    }
    if {[[$upper getBBox] yMax] != $notch_y} {
        fault "band-2 history upper bank is not flush under the notch"
    }
    check_pair "band-2 history" $lower $upper
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Edge of each port group: the line, its span along the edge, and its axis
set edge_lines [dict create \
    west        [list 0        0        $height  y] \
    south       [list 0        0        $width   x] \
    north       [list $height  0        $notch_x x] \
    notch_south [list $notch_y $notch_x $width   x] \
    notch_west  [list $notch_x $notch_y $height  y]]
set groups {
    {rx1_*}                     west
    {test_mode scan_en scan_*}  west
    {ref* out* clk rst_n}       south
    {rx2_dl_*}                  notch_south
    {rx2_ul_*}                  notch_west
    {ring_*}                    north
}

proc edge_of {name} {
    global groups
    foreach {patterns edge} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set edge [edge_of $name]
    if {$edge eq ""} {
        fault "port $name belongs to no group"
        continue
    }
    lassign [dict get $edge_lines $edge] line start end axis
    foreach bpin [$bterm getBPins] {
        incr pins
        set box [$bpin getBBox]
        if {$axis eq "y"} {
            set touches [expr {[$box xMin] == $line || [$box xMax] == $line}]
            set low [$box yMin]
            set high [$box yMax]
        } else {
            set touches [expr {[$box yMin] == $line || [$box yMax] == $line}]
            set low [$box xMin]
            set high [$box xMax]
        }
        if {!$touches || $low < $start || $high > $end} {
            fault "pin $name is not on the $edge edge"
            continue
        }
        foreach inst $banks {
            set bank [$inst getBBox]
            if {$axis eq "y"} {
                set on_edge [expr {[$bank xMin] == $line || [$bank xMax] == $line}]
                set covers  [expr {$low < [$bank yMax] && [$bank yMin] < $high}]
            } else {
                set on_edge [expr {[$bank yMin] == $line || [$bank yMax] == $line}]
                set covers  [expr {$low < [$bank xMax] && [$bank xMin] < $high}]
            }
            if {$on_edge && $covers} {
                fault "pin $name is behind bank [$inst getName]"
            }
        }
    }
}
puts "Pins checked: $pins"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
if {$::env(SCAN_CHAINS) != 8} {
    fault "$::env(SCAN_CHAINS) scan chains configured, 8 required"
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        fault "flop [$inst getName] is not a scan flop"
    }
}
puts "Scan chains configured: $::env(SCAN_CHAINS), scan flops: $scan_flops, spare flops: $spare_flops"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {$::env($setting) ni $signal_layers} {
        fault "$setting is $::env($setting), outside Metal1 to Metal5"
    }
}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fault "signals stop at $::env(MAX_ROUTING_LAYER), not Metal5"
}

# Supply wires: Metal1 rails, Metal5 and TopMetal1 straps, vias between
set grid_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni $grid_layers} {
                lappend grid_layers $layer
            }
        }
    }
}
puts "Supply wires on: [lsort $grid_layers]"
foreach layer $grid_layers {
    if {$layer ni {Metal1 Metal5 TopMetal1}} {
        fault "supply wires on $layer"
    }
}
foreach layer {Metal5 TopMetal1} {
    if {$layer ni $grid_layers} {
        fault "no supply straps on $layer"
    }
}
# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: pass"
