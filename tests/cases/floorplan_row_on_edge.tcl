# ============================================================================
# floorplan_row_on_edge.tcl : row on the south edge for the floorplan check
# ============================================================================
# Adds a row of 100 sites at the die's south-west corner, where the rows
# stood before they were inset. The floorplan check must fail on it.

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block ROW_ON_EDGE $site 0 0 R0 HORIZONTAL 100 [$site getWidth]
puts "Added ROW_ON_EDGE at (0, 0)"
