# ============================================================================
# floorplan.tcl : L outline, notch keep-out and scan flops
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# The outline is the die's rectangle less its north-east quarter
set die_width  [$die xMax]
set die_height [$die yMax]
set notch_x    [expr {$die_width / 2}]
set notch_y    [expr {$die_height / 2}]
set um         [$block getDbUnitsPerMicron]

puts [format "Outline %.2f x %.2f um, notch from (%.2f, %.2f)" \
    [expr {double($die_width) / $um}] [expr {double($die_height) / $um}] \
    [expr {double($notch_x) / $um}] [expr {double($notch_y) / $um}]]

# ----------------------------------------------------------------------------
# Rows end at the notch
# ----------------------------------------------------------------------------
# The row under the notch's south-facing edge is cut too: its upper rail
# would lie on the edge, half inside the notch, and is never drawn.
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $notch_y} {
        continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set orient     [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {($notch_x - $x) / $site_width}]

    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
    incr cut_rows
}
puts "Rows cut at the notch: $cut_rows"

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------
# Nothing of the block may be drawn in the notch: a hard placement blockage,
# and an obstruction on every routing and cut layer.
odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height

foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_width $die_height
}

# ----------------------------------------------------------------------------
# Inner corner
# ----------------------------------------------------------------------------
# The multiplier-heavy lanes and the basis generator would crowd the inner
# corner of the L, where the routes of both arms meet. A partial blockage
# around it caps the cell density there.
set reach   [expr {round($::env(INNER_CORNER_KEEPOUT) * $um)}]
set density $::env(INNER_CORNER_DENSITY)

set west_of_corner [odb::dbBlockage_create $block \
    [expr {$notch_x - $reach}] [expr {$notch_y - $reach}] $notch_x [expr {$notch_y + $reach}]]
set south_of_corner [odb::dbBlockage_create $block \
    $notch_x [expr {$notch_y - $reach}] [expr {$notch_x + $reach}] $notch_y]
foreach blockage [list $west_of_corner $south_of_corner] {
    $blockage setMaxDensity $density
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/flow/scan.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/flow/checks.tcl
check_constrained floorplan
