# ============================================================================
# spare_sites.tcl : spare cluster sites from a placed database
# ============================================================================
# Reads SPARE_SITES_DB and writes SPARE_SITES_OUT. SPARE_AREA (um2) sets the
# number of clusters.

source $::env(FLOW_DIR)/flow/spare_layout.tcl
read_db $::env(SPARE_SITES_DB)

set block [ord::get_db_block]
set um    [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Units and their top-level instances
# ----------------------------------------------------------------------------
set units {
    lane0   {u_lane0}
    lane1   {u_lane1}
    lane2   {u_lane2}
    lane3   {u_lane3}
    basis   {u_basis u_nco4 u_nco5}
    cancel  {u_cancel0 u_cancel1 u_cancel2 u_cancel3 u_pim_sum4 u_pim_sum5 u_power_meter}
    rls     {u_rls u_desired}
    ring    {u_ring_node u_ring_cdc u_regs}
}
set unit_of [dict create]
dict for {unit tops} $units {
    foreach top $tops {
        dict set unit_of $top $unit
    }
}

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# Synthesis flattens the design, so only registers keep their hierarchy in
# their names. Every other cell takes the top-level instance of the nearest
# named cell, found breadth first over the nets. Supply, clock and tie nets
# and nets of over 64 pins (resets, selects, scan enable) are not followed.
set label [dict create]
set queue {}
set named [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $spare::prefix* [$inst getName]]} {
        continue
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] - top]} {
        dict set label $inst $top
        dict set named $top 1
        lappend queue $inst
    }
}
dict for {top unit} $unit_of {
    if {![dict exists $named $top]} {
        utl::error FLW 806 "No cell of $top in $::env(SPARE_SITES_DB)"
    }
}

set seen [dict create]
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set top  [dict get $label $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set seen $net 1
        set pins [$net getITerms]
        if {[llength $pins] > 64} {
            continue
        }
        set tied 0
        foreach pin $pins {
            if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        foreach pin $pins {
            set other [$pin getInst]
            if {[dict exists $label $other] || [[$other getMaster] isBlock]
                || [string match $spare::prefix* [$other getName]]} {
                continue
            }
            dict set label $other $top
            lappend queue $other
        }
    }
}

set points [dict create]
set area   [dict create]
dict for {inst top} $label {
    if {![dict exists $unit_of $top]} {
        continue
    }
    set unit [dict get $unit_of $top]
    set box [$inst getBBox]
    set master [$inst getMaster]
    set weight [expr {double([$master getWidth]) * [$master getHeight] / ($um * $um)}]
    dict lappend points $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $weight]
    if {![dict exists $area $unit]} {
        dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + $weight}]
}

# ----------------------------------------------------------------------------
# Clusters by unit
# ----------------------------------------------------------------------------
# Largest remainder of the shares by cell area, at least one a unit
lassign [spare::footprint] cluster_width cluster_height cluster_area
set total [expr {max([dict size $units], round($::env(SPARE_AREA) / $cluster_area))}]
set unit_area 0.0
dict for {unit value} $area {
    set unit_area [expr {$unit_area + $value}]
}
set counts [dict create]
set remainders {}
set given 0
dict for {unit tops} $units {
    set share [expr {$total * [dict get $area $unit] / $unit_area}]
    set count [expr {max(1, int($share))}]
    dict set counts $unit $count
    incr given $count
    lappend remainders [list $unit [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $total} {
        break
    }
    dict incr counts [lindex $entry 0]
    incr given
}

# Splits weighted points into GROUPS parts across the wider side, each part's
# weight in proportion to its share of the groups
proc split_points {items groups} {
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set total 0.0
    foreach item $sorted {
        set total [expr {$total + [lindex $item 2]}]
    }
    set low [expr {$groups / 2}]
    set goal [expr {$total * $low / $groups}]
    set sum 0.0
    set cut 0
    foreach item $sorted {
        if {$sum >= $goal} {
            break
        }
        set sum [expr {$sum + [lindex $item 2]}]
        incr cut
    }
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                   [split_points [lrange $sorted $cut end] [expr {$groups - $low}]]]
}

# Weighted median of one coordinate
proc median {items axis} {
    set sorted [lsort -integer -index $axis $items]
    set total 0.0
    foreach item $sorted {
        set total [expr {$total + [lindex $item 2]}]
    }
    set sum 0.0
    foreach item $sorted {
        set sum [expr {$sum + [lindex $item 2]}]
        if {$sum >= $total / 2} {
            return [lindex $item $axis]
        }
    }
}

# ----------------------------------------------------------------------------
# Legal cluster places
# ----------------------------------------------------------------------------
# A cluster must lie on rows for its whole width, clear of every placement
# blockage (pins, the inner corner's partial blockages), of the notch and of
# the die's outer edges by the margin, and of other clusters.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set width      [expr {$spare::width_sites * $site_width}]
set height     [expr {[llength $spare::rows] * $row_height}]
set margin     [expr {round($spare::edge_margin_um * $um)}]
set spacing    [expr {round(10 * $um)}]
set notch_x    [expr {[$die xMax] / 2}]
set notch_y    [expr {[$die yMax] / 2}]

set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set keepouts [list [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [$die xMax] [$die yMax]]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

proc legal {x y} {
    global rows_at width height row_height margin die keepouts clusters
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    if {$x < [$die xMin] + $margin || $y < [$die yMin] + $margin
        || $x1 > [$die xMax] - $margin || $y1 > [$die yMax] - $margin} {
        return 0
    }
    for {set level 0} {$level < $height / $row_height} {incr level} {
        set row_y [expr {$y + $level * $row_height}]
        if {![dict exists $rows_at $row_y]} {
            return 0
        }
        set covered 0
        foreach span [dict get $rows_at $row_y] {
            if {[lindex $span 0] <= $x && $x1 <= [lindex $span 1]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return [expr {![overlaps $x $y $x1 $y1 $keepouts] && ![overlaps $x $y $x1 $y1 $clusters]}]
}

# The legal place nearest the target centre, on the rows' grid: rows in y,
# eight sites in x. The search grows ring by ring, out to 400 um, until no
# nearer place can be left.
set row_origin_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set row_origin_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
proc nearest {target_x target_y} {
    global width height row_height site_width row_origin_x row_origin_y um
    set step_x [expr {8 * $site_width}]
    set base_x [expr {$row_origin_x + (($target_x - $width / 2 - $row_origin_x) / $step_x) * $step_x}]
    set base_y [expr {$row_origin_y + (($target_y - $height / 2 - $row_origin_y) / $row_height) * $row_height}]
    set reach [expr {int(400 * $um / $row_height)}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring <= $reach} {incr ring} {
        if {$best ne "" && ($ring - 1) * $row_height > $best_distance} {
            break
        }
        set span [expr {int(ceil($ring * double($row_height) / $step_x))}]
        for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
            set y [expr {$base_y + $j * $row_height}]
            for {set i [expr {-$span}]} {$i <= $span} {incr i} {
                if {abs($j) != $ring && abs($i) != $span} {
                    continue
                }
                set x [expr {$base_x + $i * $step_x}]
                set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
                if {$best ne "" && $distance >= $best_distance} {
                    continue
                }
                if {[legal $x $y]} {
                    set best [list $x $y]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
set clusters {}
set sites {}
set number 0
dict for {unit tops} $units {
    set parts [split_points [dict get $points $unit] [dict get $counts $unit]]
    set targets {}
    foreach part $parts {
        lappend targets [list [median $part 0] [median $part 1]]
    }
    foreach target [lsort -integer -index 1 [lsort -integer -index 0 $targets]] {
        lassign $target target_x target_y
        set place [nearest $target_x $target_y]
        if {$place eq ""} {
            utl::error FLW 807 [format "No legal spare site within 400 um of (%.2f, %.2f) um for %s" \
                [expr {$target_x / $um}] [expr {$target_y / $um}] $unit]
        }
        lassign $place x y
        lappend clusters [list [expr {$x - $spacing}] [expr {$y - $spacing}] \
            [expr {$x + $width + $spacing}] [expr {$y + $height + $spacing}]]
        lappend sites [list [format c%02d [incr number]] $unit [expr {$x / $um}] [expr {$y / $um}] \
            [expr {abs($x + $width / 2 - $target_x) / $um + abs($y + $height / 2 - $target_y) / $um}]]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set source [file tail $::env(SPARE_SITES_DB)]
set digest [string range [lindex [exec sha256sum $::env(SPARE_SITES_DB)] 0] 0 15]
set handle [open $::env(SPARE_SITES_OUT) w]
puts $handle "# ============================================================================"
puts $handle "# [file tail $::env(SPARE_SITES_OUT)] : spare cluster sites, generated"
puts $handle "# ============================================================================"
puts $handle "# Generated by scripts/spare_sites.tcl (make spare-sites) from the placed"
puts $handle "# database $source (sha256 $digest...); not edited by hand."
puts $handle "# Each site is a cluster's lower-left corner in um, which flow/spares.tcl"
puts $handle "# snaps to the row and site that hold it."
puts $handle "#"
puts $handle [format "# %-8s %14s %9s" unit cell_area_um2 clusters]
dict for {unit tops} $units {
    puts $handle [format "# %-8s %14.0f %9d" $unit [dict get $area $unit] [dict get $counts $unit]]
}
puts $handle [format "# %-8s %14.0f %9d" all $unit_area $total]
puts $handle [format "# cluster area %.1f um2, %d clusters %.0f um2" $cluster_area $total [expr {$total * $cluster_area}]]
puts $handle ""
puts $handle [format "# %-7s %-8s %10s %10s" cluster unit x_um y_um]
set moved 0.0
foreach site $sites {
    lassign $site name unit x y distance
    puts $handle [format "  %-7s %-8s %10.2f %10.2f" $name $unit $x $y]
    set moved [expr {max($moved, $distance)}]
}
close $handle
puts [format "Spare sites: %d clusters of %.1f um2 (%.0f um2) written to %s, farthest %.1f um from its target" \
    $total $cluster_area [expr {$total * $cluster_area}] $::env(SPARE_SITES_OUT) $moved]
