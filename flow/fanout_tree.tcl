# ============================================================================
# fanout_tree.tcl : balanced buffer trees for high-fanout control nets
# ============================================================================
# The timing-driven placer's repair strings long chains of small buffers on
# the selects, the reset and scan_en (run signoff-07: 3.5 ns of one path in
# eight buffers). Each such net gets a tree here instead, built level by
# level from clusters of at most eight pins. The trees are dont_touch through
# the placement's repair, so they must be electrically sound on their own,
# and the tree step releases them.

set ::fanout_limit    [expr {[info exists ::env(FANOUT_TREE_LIMIT)] ? $::env(FANOUT_TREE_LIMIT) : 64}]
set ::fanout_cluster  8
set ::fanout_wire_cap 0.00018

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc fanout_repeater {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# The input port buffers of the flow stay: they are the port's own cell
proc fanout_port_buffer {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc fanout_drives_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

# Takes out the placement's buffers, parents first, moving each one's loads
# to its input net. remove_buffers is not used: with a name it does not
# match, it strips every buffer of the block.
proc fanout_unbuffer {buffers} {
    foreach inst $buffers {
        set input  NULL
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$input eq "NULL" || $output eq "NULL"} {
            utl::error FLW 923 "fanout tree: buffer [$inst getName] is not connected"
        }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

proc fanout_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return PORT
        }
    }
    return {}
}

# Leaf pins and repeaters below NET: {pins buffers clock}
proc fanout_walk {net} {
    set pins    {}
    set buffers {}
    set clock   0
    set nets    [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[fanout_repeater $inst] && ![$inst isDoNotTouch] && ![fanout_port_buffer $inst]
                    && ![fanout_drives_port $inst]} {
                    lappend buffers $inst
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        set clock 1
                    }
                    lappend pins $iterm
                }
            }
        }
        set nets $next
    }
    return [list $pins $buffers $clock]
}

proc fanout_location {iterm} {
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc fanout_pin_cap {iterm} {
    set mterm [$iterm getMTerm]
    set master [[$mterm getMaster] getName]
    if {[string match sg13g2_buf_16 $master]} {
        return 0.016
    } elseif {[string match sg13g2_buf_8 $master]} {
        return 0.008
    }
    return 0.005
}

proc fanout_source {net} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [fanout_location $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return {}
}

# Splits ITEMS ({iterm x y} each) into GROUPS groups of at most CLUSTER, by
# cutting the set across its wider side
proc fanout_split {items groups cluster} {
    if {$groups <= 1} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set low  [expr {$groups / 2}]
    set high [expr {$groups - $low}]
    set count [llength $sorted]
    set cut [expr {int(round(double($count) * $low / $groups))}]
    set cut [expr {max($cut, $count - $high * $cluster)}]
    set cut [expr {min($cut, $low * $cluster)}]
    return [concat [fanout_split [lrange $sorted 0 [expr {$cut - 1}]] $low $cluster] \
                   [fanout_split [lrange $sorted $cut end] $high $cluster]]
}

# Buffer strength for a group's estimated load in pF
proc fanout_cell {load} {
    if {$load < 0.1} {
        return sg13g2_buf_4
    } elseif {$load < 0.3} {
        return sg13g2_buf_8
    }
    return sg13g2_buf_16
}

# Inserts one buffer for GROUP on NET and returns {input-iterm x y}. The
# edits go through odb: insert_buffer updates the estimate of the whole net
# at each call, which took minutes a buffer on scan_en.
proc fanout_insert {net group tag index {at {}}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    set load 0.0
    foreach item $group {
        lassign $item iterm px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        set load [expr {$load + [fanout_pin_cap $iterm]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set span 0.0
    foreach item $group {
        set span [expr {$span + abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    }
    set load [expr {$load + $::fanout_wire_cap * $span}]
    if {[llength $at] == 2} {
        lassign $at x y
        set load [expr {$load + $::fanout_wire_cap * $span}]
    }

    set name "fanout_tree_${tag}_$index"
    set master [[ord::get_db] findMaster [fanout_cell $load]]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    if {$inst eq "NULL" || $output eq "NULL"} {
        utl::error FLW 921 "fanout tree: buffer $name could not be made"
    }
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
    }
    set input {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    lappend ::fanout_buffers $inst
    return [list $input $x $y]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set fanout_roots {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
        continue
    }
    set driver [fanout_driver $net]
    if {$driver eq ""} {
        continue
    }
    if {$driver ne "PORT" && ([fanout_repeater $driver] && ![fanout_port_buffer $driver]
                              || [string match sg13g2_tie* [[$driver getMaster] getName]])} {
        continue
    }
    lassign [fanout_walk $net] pins buffers clock
    if {[llength $pins] <= $::fanout_limit || $clock} {
        continue
    }
    lappend fanout_roots [list $net [llength $pins] $buffers]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set fanout_total 0
set ::fanout_buffers {}
set fanout_removed 0
set tag 0
foreach root $fanout_roots {
    lassign $root net sinks buffers
    incr tag
    fanout_unbuffer $buffers
    incr fanout_removed [llength $buffers]
    lassign [fanout_walk $net] pins left clock
    if {[llength $left] > 0} {
        utl::error FLW 922 "fanout tree: [$net getName] keeps [llength $left] buffers after removal"
    }

    # Scan inputs stay on the source: the chains are stitched again before
    # the clock tree, and a dont_touch net lets no pin go
    set items {}
    foreach iterm $pins {
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            lappend items [list $iterm {*}[fanout_location $iterm]]
        }
    }
    set level 0
    set index 0
    while {[llength $items] > $::fanout_cluster || $level == 0} {
        incr level
        set groups [expr {([llength $items] + $::fanout_cluster - 1) / $::fanout_cluster}]
        set next {}
        foreach group [fanout_split $items $groups $::fanout_cluster] {
            lappend next [fanout_insert $net $group $tag [incr index]]
        }
        set items $next
    }
    # The root sits at the driver, so that the driver's own wire is short
    fanout_insert $net $items $tag [incr index] [fanout_source $net]
    incr fanout_total $index
    puts [format "fanout tree %-60s %6d sinks %4d buffers before, %4d after, %d levels" \
              [$net getName] $sinks [llength $buffers] $index [expr {$level + 1}]]
}
# Kept from later repair once every tree stands and has its supplies, since
# a dont_touch load gets no buffer in front of it and a dont_touch cell no
# global connection
global_connect
foreach inst $::fanout_buffers {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
puts "fanout trees: [llength $fanout_roots] nets, $fanout_removed placement buffers removed, $fanout_total tree buffers"
