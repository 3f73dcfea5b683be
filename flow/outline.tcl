# ============================================================================
# outline.tcl : L-shaped die area of the final database
# ============================================================================
# The die stays a rectangle through the flow, with the notch blocked. The L
# is set after the final report, because the stock report deletes every
# obstruction before it writes the DEF and stops on the ones that an L-shaped
# die creates (ODB-1111). The DEF is written again from here, so that the GDS
# boundary leaves the notch to the chip.

set results $::env(OUTLINE_RESULTS)
read_db $results/6_final.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Routing obstructions
# ----------------------------------------------------------------------------
# Removed as the stock report removes them for its DEF
set removed 0
foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "Routing obstructions removed: $removed"

# ----------------------------------------------------------------------------
# L-shaped die
# ----------------------------------------------------------------------------
set width  [$die xMax]
set height [$die yMax]
set points [odb::new_Points]
foreach {x y} [list 0 0 $width 0 $width [expr {$height / 2}] [expr {$width / 2}] [expr {$height / 2}] \
                   [expr {$width / 2}] $height 0 $height] {
    odb::Points_push $points [odb::new_Point $x $y]
}
$block setDieArea [odb::new_Polygon $points]
if {[[$block getDieAreaPolygon] isRect]} {
    utl::error FLW 920 "The die area is still a rectangle"
}
puts "Die area set to the L"

write_db  $results/6_final.odb
write_def $results/6_final.def
