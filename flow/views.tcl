# ============================================================================
# views.tcl : abstract, netlists and pin order for hand-off
# ============================================================================

set design $::env(DESIGN_NAME)
set out    $::env(VIEWS_OUT)
set work   $::env(VIEWS_WORK)

read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set um    [expr {double([$block getDbUnitsPerMicron])}]

set die_width  [$die xMax]
set die_height [$die yMax]
set notch_x    [expr {$die_width / 2}]
set notch_y    [expr {$die_height / 2}]

proc microns {dbu} {
    return [format %.3f [expr {$dbu / $::um}]]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The floorplan's keep-out obstructs every layer of the notch. The chip owns
# that area, so the keep-out is dropped before the abstract is written (the
# database on disk keeps it). The final database has the L as its die, whose
# own obstructions over the notch can't be deleted (ODB-1111) and are not
# written to the abstract.
set keepouts 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction isSystemReserved]} {
        continue
    }
    if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
        odb::dbObstruction_destroy $obstruction
        incr keepouts
    }
}
puts "Notch keep-out obstructions dropped from the abstract: $keepouts"

set detailed $work/${design}_detailed.lef
write_abstract_lef $detailed

# Every layer that the block occupies is covered over the L, as the stock
# -bloat_occupied_layers does over the whole rectangle.
set handle [open $detailed]
set lines  [split [read -nonewline $handle] "\n"]
close $handle

set obs_start [lsearch -regexp $lines {^\s*OBS\s*$}]
set macro_end [lsearch -exact $lines "END $design"]
if {$macro_end < 0} {
    utl::error FLW 980 "No END $design in $detailed"
}
if {$obs_start < 0} {
    set obs_start $macro_end
    set obs_end   [expr {$macro_end - 1}]
} else {
    set obs_end [lsearch -start $obs_start -regexp $lines {^\s*END\s*$}]
}

set occupied {}
foreach line [lrange $lines $obs_start $obs_end] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]
        && [[$tech findLayer $layer] getType] eq "ROUTING"} {
        lappend occupied $layer
    }
}

# The L-shaped die's own obstructions reach every layer, so only layers up
# to the highest that the block draws on (its supply straps) are covered
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
set drawn {}
foreach layer [lsort -unique $occupied] {
    if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
        lappend drawn $layer
    }
}
set occupied $drawn
puts "Layers covered over the L: $occupied"

# The L on the kit's OVERLAP layer gives the block's true outline, so that a
# chip's placer may put another block in the notch.
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "OVERLAP"} {
        set occupied [linsert $occupied 0 [$layer getName]]
        break
    }
}

set cover [list "  OBS"]
foreach layer $occupied {
    lappend cover "    LAYER $layer ;"
    lappend cover "      RECT 0 0 [microns $die_width] [microns $notch_y] ;"
    lappend cover "      RECT 0 [microns $notch_y] [microns $notch_x] [microns $die_height] ;"
}
lappend cover "  END"

set abstract [concat [lrange $lines 0 [expr {$obs_start - 1}]] $cover [lrange $lines [expr {$obs_end + 1}] end]]
set handle [open $out/$design.lef w]
puts $handle "# Abstract of $design, written by flow/views.tcl from [file tail $::env(VIEWS_DB)]"
puts $handle [join $abstract "\n"]
close $handle

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill and decap cells have only supply pins. They stay in the netlist with
# supplies, for LVS, and leave the logical one.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
puts "Cells left out of the logical netlist: $physical"

write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# Edges of the L: the coordinate that the edge fixes, the side of a pin's
# box that lies on the edge, and the edge's place
set edges {
    west        {x xMin 0}
    south       {y yMin 0}
    east        {x xMax width}
    north       {y yMax height}
    notch_south {y yMax notch_y}
    notch_west  {x xMax notch_x}
}
set lines_at [dict create 0 0 width $die_width height $die_height notch_x $notch_x notch_y $notch_y]

set pins [dict create]
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        set count [dict create]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr count [[$box getTechLayer] getName]
            }
        }
        dict for {layer shapes} $count {
            lappend supplies [list $name [$bterm getIoType] $layer $shapes]
        }
        continue
    }

    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        utl::error FLW 981 "Port $name has [llength $bpins] pins; one pin of one shape expected"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set found ""
    foreach {edge rule} $edges {
        lassign $rule axis side line
        if {[$box $side] != [dict get $lines_at $line]} {
            continue
        }
        # A notch edge holds only the part of its line that bounds the notch
        if {($edge eq "notch_south" && $x < $notch_x) || ($edge eq "notch_west" && $y < $notch_y)} {
            continue
        }
        set found $edge
        break
    }
    if {$found eq ""} {
        utl::error FLW 982 "Port $name at ([microns $x], [microns $y]) lies on no edge of the L"
    }
    set along [expr {[lindex [dict get $edges $found] 0] eq "x" ? $y : $x}]
    dict lappend pins $found [list $along $name [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
}

set handle [open $out/${design}_pins.txt w]
puts $handle "# Generated by flow/views.tcl (make views) from [file tail $::env(VIEWS_DB)]; do not edit"
puts $handle "# Pin order of $design"
puts $handle "# Die [microns $die_width] x [microns $die_height] um; the notch runs from ([microns $notch_x], [microns $notch_y]) to the north-east corner."
puts $handle "# Each edge lists its pins from south to north or from west to east. Positions are pin centres in um."
puts $handle "#   west         x = 0"
puts $handle "#   south        y = 0"
puts $handle "#   east         x = [microns $die_width], below the notch"
puts $handle "#   north        y = [microns $die_height], west of the notch"
puts $handle "#   notch_south  y = [microns $notch_y], the notch's south edge"
puts $handle "#   notch_west   x = [microns $notch_x], the notch's west edge"
puts $handle ""
puts $handle [format "%-12s %5s  %-24s %-9s %-10s %10s %10s" edge order port direction layer x y]
set total 0
foreach edge [dict keys $edges] {
    if {![dict exists $pins $edge]} {
        continue
    }
    set order 0
    foreach pin [lsort -integer -index 0 [dict get $pins $edge]] {
        lassign $pin along name direction layer x y
        incr order
        puts $handle [format "%-12s %5d  %-24s %-9s %-10s %10s %10s" \
            $edge $order $name [string tolower $direction] $layer [microns $x] [microns $y]]
    }
    incr total $order
    puts "Pins on the $edge edge: $order"
}
puts $handle ""
puts $handle "# Supply pins (shapes in the abstract)"
foreach supply $supplies {
    lassign $supply name direction layer shapes
    puts $handle [format "%-12s %5s  %-24s %-9s %-10s %10s" supply - $name [string tolower $direction] $layer "$shapes shapes"]
}
close $handle
puts "Pin order: $total signal ports"
