# ============================================================================
# snap_pins.tcl : signal pins centred on their routing tracks
# ============================================================================
# Pins on the notch's edges are placed by location, not by the pin placer,
# so their centres fall between tracks and off the manufacturing grid, which
# the router refuses (DRT-0416). Each pin shape is moved along its edge to the
# nearest track of its layer.

# Index of the track nearest to a coordinate, by bisection
proc snap_nearest {tracks value} {
    set low 0
    set high [expr {[llength $tracks] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tracks $middle] <= $value} {
            set low $middle
        } else {
            set high $middle
        }
    }
    if {abs([lindex $tracks $high] - $value) < abs([lindex $tracks $low] - $value)} {
        return $high
    }
    return $low
}

set snap_block [ord::get_db_block]
set snapped 0

foreach bterm [$snap_block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grid  [$snap_block findTrackGrid $layer]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]

            # A pin that leaves a horizontal edge is narrow in x, and sits on
            # a vertical track
            if {$x1 - $x0 < $y1 - $y0} {
                set centre [expr {($x0 + $x1) / 2}]
                set tracks [$grid getGridX]
                set dx [expr {[lindex $tracks [snap_nearest $tracks $centre]] - $centre}]
                set dy 0
            } else {
                set centre [expr {($y0 + $y1) / 2}]
                set tracks [$grid getGridY]
                set dx 0
                set dy [expr {[lindex $tracks [snap_nearest $tracks $centre]] - $centre}]
            }
            if {$dx == 0 && $dy == 0} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
            $bpin setPlacementStatus $status
            incr snapped
        }
    }
}
puts "Pins moved onto their tracks: $snapped"
