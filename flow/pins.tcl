# ============================================================================
# pins.tcl : pin placement by port group
# ============================================================================
# Each group goes on its edge of the L, inside a stretch that no bank blocks.
# Stretches are found from the placed banks, so the pins follow the floorplan.

source $::env(FLOW_DIR)/flow/checks.tcl
check_macros "macro placement"

# This file is sourced inside a procedure, so what the procedures below share
# lives in the global namespace
set block [ord::get_db_block]
set die   [$block getDieArea]
set ::um  [$block getDbUnitsPerMicron]

set die_width  [$die xMax]
set die_height [$die yMax]
set notch_x    [expr {$die_width / 2}]
set notch_y    [expr {$die_height / 2}]

# Each pin is snapped to its track, which the placer reports for every pin
suppress_message PPL 70

# Pins keep this far from a bank's edge or a corner of the L
set ::clearance [expr {round(2 * $::env(MACRO_HALO) * $::um)}]

# ----------------------------------------------------------------------------
# Edges of the L and their free stretches
# ----------------------------------------------------------------------------
# Each edge: the line's fixed coordinate, its span, its axis (x for a
# horizontal edge) and the pin layer that leaves it at right angles.
set ::edges [dict create \
    west        [list 0           0        $die_height y Metal3] \
    south       [list 0           0        $die_width  x Metal2] \
    north       [list $die_height 0        $notch_x    x Metal2] \
    notch_south [list $notch_y    $notch_x $die_width  x Metal2] \
    notch_west  [list $notch_x    $notch_y $die_height y Metal3]]

# Free stretches of an edge, lowest first, less the clearance at each end
proc free_stretches {edge} {
    lassign [dict get $::edges $edge] line start end axis layer

    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$axis eq "y"} {
            set touches [expr {[$box xMin] == $line || [$box xMax] == $line}]
            set span [list [$box yMin] [$box yMax]]
        } else {
            set touches [expr {[$box yMin] == $line || [$box yMax] == $line}]
            set span [list [$box xMin] [$box xMax]]
        }
        if {$touches} {
            lappend taken $span
        }
    }

    set stretches {}
    set from $start
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low > $from} {
            lappend stretches [list $from $low]
        }
        set from [expr {max($from, $high)}]
    }
    if {$from < $end} {
        lappend stretches [list $from $end]
    }

    set trimmed {}
    foreach stretch $stretches {
        lassign $stretch low high
        set low  [expr {$low + $::clearance}]
        set high [expr {$high - $::clearance}]
        if {$high > $low} {
            lappend trimmed [list $low $high]
        }
    }
    return $trimmed
}

# Ports of a group, valid first, then data bits in order
proc group_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    if {![llength $names]} {
        utl::error FLW 950 "No ports match $patterns"
    }
    return $names
}

# Spread groups along one stretch of an edge, each over a share of it in
# proportion to its pin count, in the order given
proc place_groups {edge stretch groups} {
    lassign [dict get $::edges $edge] line start end axis layer
    lassign $stretch low high

    set all {}
    foreach group $groups {
        lappend all {*}[group_ports $group]
    }
    set pitch [expr {double($high - $low) / [llength $all]}]

    # Pins on the notch's edges lie inside the die's rectangle, so each is
    # drawn up to the edge from the block's side
    set depth 0.36
    set index 0
    foreach name $all {
        set along [expr {($low + ($index + 0.5) * $pitch) / $::um}]
        set at    [expr {double($line) / $::um}]
        switch $edge {
            west        { place_pin -pin_name $name -layer $layer -location [list $at $along] -force_to_die_boundary }
            south       { place_pin -pin_name $name -layer $layer -location [list $along $at] -force_to_die_boundary }
            north       { place_pin -pin_name $name -layer $layer -location [list $along $at] -force_to_die_boundary }
            notch_south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$at - $depth}]] -pin_size {0.2 0.72} }
            notch_west  { place_pin -pin_name $name -layer $layer -location [list [expr {$at - $depth}] $along] -pin_size {0.72 0.2} }
        }
        incr index
    }
    puts [format "%-12s %3d pins from %8.2f to %8.2f um, pitch %.2f um" \
        $edge [llength $all] [expr {double($low) / $::um}] [expr {double($high) / $::um}] [expr {$pitch / $::um}]]
}

# ----------------------------------------------------------------------------
# West edge: band-1 receive and test, in the regions of the west column
# ----------------------------------------------------------------------------
set west [free_stretches west]
if {[llength $west] < 2} {
    utl::error FLW 951 "West edge has [llength $west] free stretches, two needed"
}

# Band-1 receive feeds the cancel stage in the south arm: the lowest region
place_groups west [lindex $west 0] {
    {rx1_dl_tvalid rx1_dl_tdata[*]}
    {rx1_ul_tvalid rx1_ul_tdata[*]}
}
place_groups west [lindex $west 1] {
    {test_mode scan_en}
    {scan_in[*]}
    {scan_out[*]}
}

# ----------------------------------------------------------------------------
# South edge: references, outputs, clock and reset between the corner banks
# ----------------------------------------------------------------------------
# Band-1 references lie toward the west column's history pair, band-2
# references toward the south-east history pair, outputs and clock between.
set south [free_stretches south]
if {[llength $south] != 1} {
    utl::error FLW 952 "South edge has [llength $south] free stretches, one expected"
}
place_groups south [lindex $south 0] {
    {ref1_dl_tvalid ref1_dl_tdata[*]}
    {ref1_ul_tvalid ref1_ul_tdata[*]}
    {out1_dl_tvalid out1_dl_tdata[*]}
    {out1_ul_tvalid out1_ul_tdata[*]}
    {clk rst_n}
    {out2_dl_tvalid out2_dl_tdata[*]}
    {out2_ul_tvalid out2_ul_tdata[*]}
    {ref2_dl_tvalid ref2_dl_tdata[*]}
    {ref2_ul_tvalid ref2_ul_tdata[*]}
}

# ----------------------------------------------------------------------------
# Notch edges: band-2 receive
# ----------------------------------------------------------------------------
set notch_south [free_stretches notch_south]
place_groups notch_south [lindex $notch_south 0] {
    {rx2_dl_tvalid rx2_dl_tdata[*]}
}

set notch_west [free_stretches notch_west]
place_groups notch_west [lindex $notch_west 0] {
    {rx2_ul_tvalid rx2_ul_tdata[*]}
}

# ----------------------------------------------------------------------------
# North edge: ring, east of the west column
# ----------------------------------------------------------------------------
set north [free_stretches north]
place_groups north [lindex $north end] {
    {ring_clk ring_rst_n}
    {ring_in_valid ring_in_data[*]}
    {ring_out_valid ring_out_data[*]}
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 953 "Ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Pins on their tracks
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/flow/snap_pins.tcl

# ----------------------------------------------------------------------------
# Keep-outs under the pins
# ----------------------------------------------------------------------------
# A pin reaches 0.72 um into the die. On the west edge and the notch's
# west-facing edge that is past the rows' one-site inset, and a cell placed
# under such a pin left a Metal2 short that detailed routing could not
# clear. Each of those pins gets a placement blockage six sites deep and two
# sites wider than the pin on both sides, which leaves its access free. Pins
# on the south and north edges end short of the rows, which stand one row in.
set side       [expr {round(0.96 * $::um)}]
set keepouts   0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box dx] < [$box dy]} {
            continue
        }
        set y0 [expr {[$box yMin] - $side}]
        set y1 [expr {[$box yMax] + $side}]
        if {[$box xMin] == 0} {
            set x0 0
            set x1 [expr {3 * $side}]
        } else {
            set x1 [$box xMax]
            set x0 [expr {$x1 - 3 * $side}]
        }
        odb::dbBlockage_create $block $x0 [expr {max($y0, 0)}] $x1 [expr {min($y1, $die_height)}]
        incr keepouts
    }
}
puts "Placement keep-outs under pins: $keepouts"
