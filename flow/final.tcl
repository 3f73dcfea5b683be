# ============================================================================
# final.tcl : supply wires clipped to the die
# ============================================================================
# The core fills the die, so the Metal1 rails on the outer rows and the
# TopMetal1 and Metal5 straps reach up to 0.63 um past the die's edges. Each
# supply wire and pin shape is cut back to the die, so the abstract and the
# GDS stay inside the outline. Via stacks at the outer rails are left as they
# are.

set block [ord::get_db_block]
set die   [$block getDieArea]

# The box cut back to the die, or an empty list for a box inside it
proc clipped {die box} {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 >= [$die xMin] && $y0 >= [$die yMin] && $x1 <= [$die xMax] && $y1 <= [$die yMax]} {
        return {}
    }
    return [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                 [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
}

set count 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set inside [clipped $die $box]
            if {![llength $inside]} {
                continue
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$inside $shape
            incr count
        }
    }
}

# The TopMetal1 straps are also the supply pins
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set inside [clipped $die $box]
            if {![llength $inside]} {
                continue
            }
            set layer [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer {*}$inside
            incr count
        }
    }
}
puts "Supply shapes clipped to the die: $count"
