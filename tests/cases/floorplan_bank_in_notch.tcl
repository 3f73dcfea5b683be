# ============================================================================
# floorplan_bank_in_notch.tcl : bad floorplan for the floorplan check
# ============================================================================
# Moves the band-2 history bank under the notch 100 um north, into the notch,
# and the band-2 uplink valid pin onto the south edge behind a bank. The
# floorplan check must fail on both.

set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]

set upper ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {\mu_history2\M} [$inst getName]]} {
        continue
    }
    if {$upper eq "" || [[$inst getBBox] yMin] > [[$upper getBBox] yMin]} {
        set upper $inst
    }
}
set box [$upper getBBox]
$upper setPlacementStatus PLACED
$upper setLocation [$box xMin] [expr {[$box yMin] + 100 * $um}]
puts "Moved [$upper getName] 100 um north"

place_pin -pin_name rx2_ul_tvalid -layer Metal2 -location {100 0} -force_to_die_boundary
puts "Moved rx2_ul_tvalid to the south edge at x = 100 um"
