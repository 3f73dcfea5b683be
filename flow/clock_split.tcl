# ============================================================================
# clock_split.tcl : clock nets split where a bank stands between driver and sink
# ============================================================================
# The banks obstruct every routing layer, and the tree builder measures its
# wires as if they ran straight. A tree net whose driver and some of its
# register sinks lie on opposite sides of a bank is routed round the bank's
# end: in run signoff-01 such leaves of the accumulator's even and odd
# clocks were routed up to four times their straight length and gave 86
# register clock pins a slew of up to 478 ps at the typical corner.
#
# For each net that a tree buffer drives, a sink is cut off when both
# Manhattan paths from the driver to it (horizontal first, vertical first)
# cross a bank. Cut-off sinks that reach each other without crossing a bank
# form a group; each group gets a copy of the driving buffer at its centre,
# fed from the driver's own input. Only the copy's input wire goes round the
# bank. A buffer cut off from all its sinks is moved to them instead. The
# copies and moved buffers are legalized by the detailed placement that
# follows.
#
# The file only defines procedures: post_cts.tcl calls them after the tree is
# built, and eco.tcl on the routed block. The names of the nets that they
# change gather in ::clock_edit_nets.

set ::clock_edit_nets {}

proc clock_split_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# True when the segment, horizontal or vertical, enters a box's interior
proc clock_split_segment_hits {x1 y1 x2 y2 boxes} {
    set xl [expr {min($x1, $x2)}]
    set xh [expr {max($x1, $x2)}]
    set yl [expr {min($y1, $y2)}]
    set yh [expr {max($y1, $y2)}]
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$xh > $bx1 && $xl < $bx2 && $yh > $by1 && $yl < $by2} {
            return 1
        }
    }
    return 0
}

proc clock_split_blocked {p q boxes} {
    lassign $p x1 y1
    lassign $q x2 y2
    set first [expr {[clock_split_segment_hits $x1 $y1 $x2 $y1 $boxes]
                     || [clock_split_segment_hits $x2 $y1 $x2 $y2 $boxes]}]
    set second [expr {[clock_split_segment_hits $x1 $y1 $x1 $y2 $boxes]
                      || [clock_split_segment_hits $x1 $y2 $x2 $y2 $boxes]}]
    return [expr {$first && $second}]
}

proc clock_split_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_split_centroid {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [clock_split_centre [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# A clock net driven by a tree buffer: {driver input_net input_pin sinks},
# or an empty list. Bank clock pins are left out of the sinks. The buffers
# are those whose names match one of the patterns: the tree builder's alone
# by default.
proc clock_split_tree_net {net {patterns {clkbuf_*}}} {
    if {[$net getSigType] ne "CLOCK"} {
        return {}
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq ""} {
        return {}
    }
    set named 0
    foreach pattern $patterns {
        if {[string match $pattern [[$driver getInst] getName]]} {
            set named 1
        }
    }
    if {!$named} {
        return {}
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [list $driver [$iterm getNet] [[$iterm getMTerm] getName] $sinks]
        }
    }
    return {}
}

# A copy of the driving buffer, fed from its input, driving the given sinks
# from their centroid
proc clock_split_copy {prefix tree group} {
    lassign $tree driver input input_pin
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
        incr index
    }
    set name "${prefix}_$index"
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    lappend ::clock_edit_nets [$input getName] [[$driver getNet] getName] "${name}_net"
    [$copy findITerm $input_pin] connect $input
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    lassign [clock_split_centroid $group] x y
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $copy
}

proc clock_split {} {
    set block [ord::get_db_block]
    set boxes [clock_split_boxes $block]
    set copies 0
    set moved 0
    set relocated 0
    set nets {}
    foreach net [$block getNets] {
        set tree [clock_split_tree_net $net]
        if {$tree eq "" || [llength [lindex $tree 3]] < 2} {
            continue
        }
        lassign $tree driver input input_pin sinks
        set buffer [$driver getInst]
        set origin [clock_split_centre $buffer]
        set cut {}
        foreach iterm $sinks {
            if {[clock_split_blocked $origin [clock_split_centre [$iterm getInst]] $boxes]} {
                lappend cut $iterm
            }
        }
        if {[llength $cut] == 0} {
            continue
        }
        lappend nets [$net getName]
        # A buffer cut off from all its sinks moves to them: only its input
        # wire goes round the bank, in place of one wire to each sink
        if {[llength $cut] == [llength $sinks]
            && ![clock_split_blocked [clock_split_centre [[lindex $cut 0] getInst]] \
                     [clock_split_centre [[lindex $cut end] getInst]] $boxes]} {
            $buffer setLocation {*}[clock_split_centroid $cut]
            incr relocated
            continue
        }
        if {[llength $cut] == [llength $sinks]} {
            set cut [lrange $cut 1 end]
        }
        # Groups of cut-off sinks that reach each other
        while {[llength $cut] > 0} {
            set seed_point [clock_split_centre [[lindex $cut 0] getInst]]
            set group [list [lindex $cut 0]]
            set rest {}
            foreach iterm [lrange $cut 1 end] {
                if {[clock_split_blocked $seed_point [clock_split_centre [$iterm getInst]] $boxes]} {
                    lappend rest $iterm
                } else {
                    lappend group $iterm
                }
            }
            set cut $rest
            clock_split_copy clksplit $tree $group
            incr copies
            incr moved [llength $group]
        }
    }
    global_connect
    puts "Clock nets split at a bank: [llength $nets], buffers moved to their sinks $relocated,\
          buffer copies $copies, sinks moved to a copy $moved"
}

# ----------------------------------------------------------------------------
# Clock gates copied at a bank
# ----------------------------------------------------------------------------
# A gated branch whose registers lie on both sides of a bank reaches one side
# only round the bank's end. On the global route of release 1.1's layout,
# the accumulator's even gate stood in the channel north of
# correlation-store banks 1 and 2 with part of its 96 registers in the
# channel south of them; the wire round the banks' east end clocked those
# 0.40 ns after the rest of the branch at the slow corner and 0.33 ns at the
# fast corner, and no balance of the branch as a whole removes that. Before
# the tree is built, a gate's sinks that reach each other without crossing a
# bank (as in clock_split) form a group. The group nearest the gate keeps
# it; every other group of at least min_sinks sinks gets a copy of the gate
# on the same enable, test enable and clock, at the group's centroid, and
# the tree builder gives each copy a branch of its own. The sign-off
# command's equivalence proves clock gates as enables, so a copy adds no
# state. Returns the number of copies.
proc clock_gate_clone {min_sinks} {
    set block [ord::get_db_block]
    set boxes [clock_split_boxes $block]
    set copies 0
    set moved 0
    set kept {}
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match *lgcp* [$master getName]]} {
            continue
        }
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        # Groups of sinks that reach each other, the first seeded by the
        # sink nearest the gate
        set origin [clock_split_centre $gate]
        set nearest ""
        set best ""
        foreach iterm $sinks {
            lassign [clock_split_centre [$iterm getInst]] x y
            set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $iterm
            }
        }
        if {$nearest eq ""} {
            continue
        }
        set rest [concat [list $nearest] [lsearch -all -inline -not -exact $sinks $nearest]]
        set groups {}
        while {[llength $rest] > 0} {
            set seed [clock_split_centre [[lindex $rest 0] getInst]]
            set group {}
            set others {}
            foreach iterm $rest {
                if {[clock_split_blocked $seed [clock_split_centre [$iterm getInst]] $boxes]} {
                    lappend others $iterm
                } else {
                    lappend group $iterm
                }
            }
            lappend groups $group
            set rest $others
        }
        if {[llength $groups] < 2} {
            continue
        }
        set index 0
        foreach group [lrange $groups 1 end] {
            if {[llength $group] < $min_sinks} {
                lappend kept "[$gate getName] ([llength $group])"
                continue
            }
            incr index
            set name "[$gate getName]_copy$index"
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block "${name}_gclk"]
            $copy_net setSigType [$net getSigType]
            foreach iterm [$gate getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    [$copy findITerm [$mterm getName]] connect $copy_net
                } elseif {[$iterm getNet] ne "NULL"} {
                    [$copy findITerm [$mterm getName]] connect [$iterm getNet]
                }
            }
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            lassign [clock_split_centroid $group] x y
            $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $copy setPlacementStatus PLACED
            incr copies
            incr moved [llength $group]
            set units [$block getDbUnitsPerMicron]
            puts [format "Clock gate %s: %d of %d sinks across a bank, copy %s at (%.1f, %.1f) um" \
                [$gate getName] [llength $group] [llength $sinks] $name \
                [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
    }
    global_connect
    puts "Clock gates copied at a bank: $copies copies, $moved sinks moved;\
          groups under $min_sinks sinks left on their gate: [llength $kept] $kept"
    return $copies
}

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# The tree builder gives a gated clock of 16 sinks a single buffer (run
# signoff-01: two such nets with a fanout of 16, where the constraints allow
# 8). Such a buffer's sinks are sorted by position and cut into groups of at
# most the cluster size, each after the first driven by a copy.
proc clock_fanout {limit} {
    set copies 0
    foreach net [[ord::get_db_block] getNets] {
        set tree [clock_split_tree_net $net]
        if {$tree eq ""} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] <= $limit} {
            continue
        }
        set keyed {}
        foreach iterm $sinks {
            lappend keyed [list [lindex [clock_split_centre [$iterm getInst]] 0] $iterm]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 $keyed] {
            lappend ordered [lindex $entry 1]
        }
        set groups [expr {([llength $ordered] + $limit - 1) / $limit}]
        set size [expr {([llength $ordered] + $groups - 1) / $groups}]
        for {set first $size} {$first < [llength $ordered]} {incr first $size} {
            clock_split_copy clkfanout $tree [lrange $ordered $first [expr {$first + $size - 1}]]
            incr copies
        }
    }
    global_connect
    puts "Clock buffers copied for fanout over $limit: $copies"
}


# ----------------------------------------------------------------------------
# Spread
# ----------------------------------------------------------------------------
# A tree net whose sinks spread far is slow however strong its driver: in run
# signoff-03 the register clock pins over the slew limit were all on tree
# nets whose pins spanned 637 to 1,577 um (half-perimeter of the pins' box),
# the worst along the notch's south edge. The sinks of such a net are cut in
# two across the box's longer side until each group spans at most the limit.
# On eco-03's database with the nets' wires estimated from placement, a limit
# of 600 um left register clock pins at 222 ps (slow corner); 400 um left
# none over 176 ps.
# The group nearest the driver keeps it; each other group gets a copy of the
# driver at its centre, fed from the driver's input, as long as a buffer
# drives that input and its fanout stays within the limit. A driver farther than the limit from its
# own group moves to it. Returns the names of the moved drivers.

proc clock_spread_span {points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clock_spread_points {iterms} {
    set points {}
    foreach iterm $iterms {
        lappend points [clock_split_centre [$iterm getInst]]
    }
    return $points
}

# Groups of sinks, each spanning at most the limit (in database units)
proc clock_spread_groups {iterms limit} {
    if {[llength $iterms] < 2 || [clock_spread_span [clock_spread_points $iterms]] <= $limit} {
        return [list $iterms]
    }
    set points [clock_spread_points $iterms]
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms point $points {
        lappend keyed [list [lindex $point $axis] $iterm]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $entry 1]
    }
    set half [expr {[llength $ordered] / 2}]
    return [concat [clock_spread_groups [lrange $ordered 0 [expr {$half - 1}]] $limit] \
                   [clock_spread_groups [lrange $ordered $half end] $limit]]
}

proc clock_spread {limit_um fanout_limit} {
    set block [ord::get_db_block]
    set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
    set nets 0
    set copies 0
    set skipped {}
    set moved {}
    foreach net [$block getNets] {
        set tree [clock_split_tree_net $net {clkbuf_* clksplit_* clkfanout_*}]
        if {$tree eq "" || [llength [lindex $tree 3]] < 2} {
            continue
        }
        lassign $tree driver input input_pin sinks
        set buffer [$driver getInst]
        set origin [clock_split_centre $buffer]
        if {[clock_spread_span [concat [list $origin] [clock_spread_points $sinks]]] <= $limit} {
            continue
        }
        set groups [clock_spread_groups $sinks $limit]
        set input_fanout 0
        set input_driver ""
        set input_inst ""
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                incr input_fanout
            } elseif {[$iterm isOutputSignal]} {
                set input_driver [[[$iterm getInst] getMaster] getName]
                set input_inst [[$iterm getInst] getName]
            }
        }
        # Copies hang on the driver's input only where a buffer drives it: on
        # a clock gate's output (eco-04) they loaded the gate with 199 fF, a
        # slew of 1.25 ns and 1.02 ns of delay at the slow corner. Nor on the
        # port's root buffer, whose long wire to the tree's root is meant: the
        # root's copies hung there each took 1 to 2 mm of that wire, 0.9 ns
        # at the fast corner (run signoff-14)
        if {$input_fanout + [llength $groups] - 1 > $fanout_limit
            || ![string match *buf* $input_driver]
            || [string match clkport_* $input_inst]} {
            lappend skipped [$net getName]
            continue
        }
        # The group nearest the driver keeps it
        set nearest 0
        set best ""
        set index 0
        foreach group $groups {
            lassign [clock_split_centroid $group] x y
            set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        incr nets
        set index 0
        foreach group $groups {
            if {$index != $nearest} {
                clock_split_copy clkspread $tree $group
                incr copies
            }
            incr index
        }
        set kept [lindex $groups $nearest]
        if {[clock_spread_span [concat [list $origin] [clock_spread_points $kept]]] > $limit} {
            $buffer setLocation {*}[clock_split_centroid $kept]
            lappend moved [$buffer getName]
            lappend ::clock_edit_nets [$input getName] [$net getName]
        }
    }
    global_connect
    puts "Clock nets spanning over $limit_um um split: $nets, buffer copies $copies,\
          drivers moved [llength $moved]; left as they were (fanout, or no buffer ahead): [llength $skipped] $skipped"
    return $moved
}

# A buffer between a pin and the net it was on, placed for the legalizer.
# The pin moves to a new net, which the buffer drives for an input pin and
# is driven by for an output pin.
proc clock_insert_buffer {master prefix iterm location} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
        incr index
    }
    set name "${prefix}_$index"
    set old [$iterm getNet]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    if {[$iterm isOutputSignal]} {
        set input $net
        set output $old
    } else {
        set input $old
        set output $net
    }
    set buffer [odb::dbInst_create $block $master $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            [$buffer findITerm [$mterm getName]] connect $input
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            [$buffer findITerm [$mterm getName]] connect $output
        }
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend ::clock_edit_nets [$net getName] [$old getName]
    return $buffer
}

# ----------------------------------------------------------------------------
# Clock gates far from their branch
# ----------------------------------------------------------------------------
# A clock gate drives its gated branch with a small cell. In run signoff-03
# one gate stood 437 um from the root buffer of its branch: a slew of 712 ps
# and 500 ps of delay at the slow corner on the gate's output, which made the
# port register behind it 0.79 ns later than the mean. Such a gate gets a
# tree buffer beside it, which drives the gate's output net. Returns the
# number of buffers.
proc clock_gate_buffer {far_um master_name} {
    set block [ord::get_db_block]
    set far [expr {round($far_um * [$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 987 "No cell $master_name for the clock gates' buffers"
    }
    set buffers 0
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set origin [clock_split_centre $inst]
        set distance 0
        foreach iterm [$net getITerms] {
            lassign [clock_split_centre [$iterm getInst]] x y
            set distance [expr {max($distance, abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]))}]
        }
        if {$distance <= $far} {
            continue
        }
        clock_insert_buffer $master clkgatebuf $output $origin
        incr buffers
    }
    global_connect
    puts "Clock gates buffered at their output: $buffers"
    return $buffers
}

# ----------------------------------------------------------------------------
# Delay buffers left without a load
# ----------------------------------------------------------------------------
# Removes the delay buffer that drives the net when nothing else is on it,
# and so on up the chain. Delay buffers are the tree builder's and the
# balance's, and the copies of clock_split and clock_spread, which a later
# balance can leave without a load. Returns the number removed.
proc clock_drop_unloaded {net} {
    set removed 0
    while {$net ne "" && [$net getBTerms] eq "" && [llength [$net getITerms]] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        set name [$buffer getName]
        if {![string match delaybuf_* $name] && ![string match clkbalance_* $name]
            && ![string match clksplit_* $name] && ![string match clkspread_* $name]} {
            break
        }
        set next ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

# A clock pin moved to another net of the tree, with the delay buffers that
# drive nothing afterwards. Returns the number of buffers removed.
proc clock_move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::clock_edit_nets [$old getName] [$net getName]
    return [clock_drop_unloaded $old]
}

# ----------------------------------------------------------------------------
# Bank clock pins ahead of the registers
# ----------------------------------------------------------------------------
# A bank's read path binds and its inputs' hold does too, while its inputs'
# setup has over 3 ns to spare: in run signoff-03 (slow corner, sign-off
# extraction) the read paths had 0.31 to 0.88 ns of slack, the inputs' setup
# 3.30 to 5.59 ns and their hold -0.16 to +0.13 ns, with the banks clocked
# 0.13 ns after the registers' mean on average. A bank clocked earlier gains
# its lead on both the read path and the inputs' hold. The tree builder
# balances a bank through a chain of delay buffers; the bank's clock pin is
# moved up that chain to the last net whose arrival (slow corner, placement
# parasitics) is at least the lead ahead of the registers' mean arrival.
# Delay buffers left without a load are removed. Needs propagated clocks and
# estimated parasitics. Returns the number of banks moved.
proc clock_bank_lead {lead_ns} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin ne ""} {
                    lappend arrivals [get_property $pin arrival_max_rise]
                }
            }
        }
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 988 "No register clock arrival found for the banks' lead"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$mean - $lead_ns}]
    set moved 0
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set clock [$inst findITerm A_CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        # The chain of delay buffers above the pin, nearest first
        set chain {}
        set net [$clock getNet]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
                break
            }
            set input ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                }
            }
            if {$input eq ""} {
                break
            }
            lappend chain $input
            set net $input
        }
        set before [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
        set choice ""
        foreach candidate $chain {
            set driver ""
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
            set choice $candidate
            if {$arrival <= $target} {
                break
            }
        }
        if {$choice eq "" || $before <= $target} {
            continue
        }
        set old [[$clock getNet] getName]
        incr removed [clock_move_pin $clock $choice]
        incr moved
        puts [format "Bank %s: clock pin from %s (%.3f ns) to %s" [$inst getName] $old $before [$choice getName]]
    }
    puts [format "Banks clocked ahead of the registers' mean (%.3f ns) by up to %.2f ns: %d moved, %d delay buffers removed" \
        $mean $lead_ns $moved $removed]
    return $moved
}

# ----------------------------------------------------------------------------
# Gated branches balanced to the registers' mean
# ----------------------------------------------------------------------------
# The tree builder balances the gated branches against each other only
# coarsely: on the sign-off extraction of route-08 (run clock-09, slow corner)
# the branches' mean arrivals spread from 3.39 to 4.10 ns while the registers
# within one branch spread by 18 ps (median). The lanes' pipeline branches
# came earliest, the weight and accumulator branches latest. A late gate's
# clock pin is therefore moved up the tree to the net that brings its branch
# mean nearest the registers' mean (slow corner, placement parasitics), among
# nets that stay within the fanout limit, and an early gate gets tree buffers
# in series ahead of it. Needs propagated clocks and estimated parasitics.
# Returns the number of gates changed.

proc clock_pin_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# A buffer's connected input and its output
proc clock_buffer_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Register clock pins under a gate, through tree buffers
proc clock_branch_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![$master isBlock] && [$iterm isClocked]} {
                lappend sinks $iterm
            } elseif {[string match *buf* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc clock_branch_balance {master_name fanout_limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 989 "No cell $master_name for the branch balance"
    }

    # Registers' mean and the stage delay of the tree's own delay buffers
    set arrivals {}
    set gates {}
    set stages {}
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {[string match *lgcp* [$cell getName]]} {
            lappend gates $inst
        } elseif {[string match delaybuf_* [$inst getName]]} {
            lassign [clock_buffer_pins $inst] input output
            if {$input ne "" && $output ne ""} {
                lappend stages [expr {[clock_pin_arrival $output] - [clock_pin_arrival $input]}]
            }
        } elseif {[$cell isSequential] && ![$cell isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isClocked] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                    && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    lappend arrivals [clock_pin_arrival $iterm]
                }
            }
        }
    }
    if {[llength $arrivals] == 0 || [llength $stages] == 0} {
        utl::error FLW 990 "No register clock arrival or delay buffer found for the branch balance"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set stage [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]]

    set earlier 0
    set later 0
    set added 0
    set removed 0
    foreach gate $gates {
        set sinks [clock_branch_sinks $gate]
        if {[llength $sinks] == 0} {
            continue
        }
        set sum 0.0
        foreach iterm $sinks {
            set sum [expr {$sum + [clock_pin_arrival $iterm]}]
        }
        set offset [expr {$sum / [llength $sinks] - $mean}]
        set clock [$gate findITerm CLK]
        set before [clock_pin_arrival $clock]

        # Late: the net up the tree nearest the mean
        if {$offset > $stage / 2} {
            set choice ""
            set best $offset
            set net [$clock getNet]
            while {1} {
                set driver [clock_net_driver $net]
                if {$driver eq ""} {
                    break
                }
                if {![string match *buf* [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                set input ""
                foreach iterm [[$driver getInst] getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        set input $iterm
                    }
                }
                if {$input eq ""} {
                    break
                }
                set net [$input getNet]
                set shift [expr {$offset - ($before - [clock_pin_arrival $input])}]
                if {[llength [$net getITerms]] - 1 < $fanout_limit && abs($shift) < abs($best)} {
                    set best $shift
                    set choice $net
                }
            }
            if {$choice eq ""} {
                continue
            }
            incr removed [clock_move_pin $clock $choice]
            incr earlier
            continue
        }

        # Early: buffers in series ahead of the gate, beside it
        set count [expr {int(round(-$offset / $stage))}]
        if {$count < 1} {
            continue
        }
        set location [$gate getLocation]
        for {set step 0} {$step < $count} {incr step} {
            clock_insert_buffer $master clkbalance $clock $location
            incr added
        }
        incr later
    }
    global_connect
    puts [format "Gated branches balanced to the registers' mean (%.3f ns, delay buffer %.3f ns):\
        %d moved up the tree (%d delay buffers removed), %d delayed by %d buffers" \
        $mean $stage $earlier $removed $later $added]
    return [expr {$earlier + $later}]
}

# ----------------------------------------------------------------------------
# Gated branches held in the free registers' window at every corner
# ----------------------------------------------------------------------------
# The balance to the mean above judges branch means at the slow corner only,
# and the spread that the specification bounds is that of every register at
# the slow and the fast corner. At each corner the registers outside any
# gated branch span a window. A branch whose registers leave that window at
# either corner is moved: a late gate's clock pin goes up the tree to the
# net that leaves the least excess, summed over the corners, and an early
# gate gets delay buffers ahead of it. A move stays within the fanout limit,
# counting the single-load delay buffers that it leaves unloaded, which are
# removed. Needs propagated clocks and parasitics at each corner. Returns the
# number of gates changed.

proc clock_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of clk's rising edge at a pin, at one corner (ns)
proc clock_scene_arrival {pin_name scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 [get_pins $pin_name]
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\)\s+r\s+[-0-9.]+:([-0-9.]+)} $text - value]} {
        utl::error FLW 985 "Cannot read the arrival of clk at $pin_name at $scene: $text"
    }
    return $value
}

proc clock_scene_arrivals {iterm scenes} {
    set arrivals [dict create]
    foreach scene $scenes {
        dict set arrivals $scene [clock_scene_arrival [clock_pin_name $iterm] $scene]
    }
    return $arrivals
}

# The corners loaded, of slow and fast
proc clock_window_scenes {} {
    set scenes {}
    foreach scene {slow fast} {
        if {![catch {sta::find_scene $scene} found] && $found ne "" && $found ne "NULL"} {
            lappend scenes $scene
        }
    }
    if {[llength $scenes] == 0} {
        utl::error FLW 984 "Neither the slow nor the fast corner is loaded"
    }
    return $scenes
}

# Register clock pins of clk, by gate, and those under no gate
proc clock_window_registers {scenes} {
    set block [ord::get_db_block]
    set branches [dict create]
    set gated [dict create]
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks [clock_branch_sinks $inst]
        if {[llength $sinks] == 0} {
            continue
        }
        dict set branches [$inst getName] $sinks
        foreach iterm $sinks {
            dict set gated [[$iterm getInst] getName] 1
        }
    }
    set free [dict create]
    foreach scene $scenes {
        dict set free $scene {}
    }
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[dict exists $gated [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach scene $scenes {
            dict lappend free $scene [clock_scene_arrival $name $scene]
        }
    }
    return [list $branches $free]
}

# Excess of a branch over the window at each corner, summed, after a shift
# earlier by SHIFT (a dict by corner, ns)
proc clock_window_excess {window low high shift} {
    set excess 0.0
    dict for {scene bounds} $window {
        lassign $bounds first last
        set moved [dict get $shift $scene]
        set excess [expr {$excess + max(0.0, [dict get $high $scene] - $moved - $last)
                          + max(0.0, $first - ([dict get $low $scene] - $moved))}]
    }
    return $excess
}

proc clock_droppable {inst} {
    set name [$inst getName]
    return [expr {[string match delaybuf_* $name] || [string match clkbalance_* $name]
                  || [string match clksplit_* $name] || [string match clkspread_* $name]}]
}

proc clock_branch_window {master_name fanout_limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 983 "No cell $master_name for the branch window"
    }
    set scenes [clock_window_scenes]
    lassign [clock_window_registers $scenes] branches free

    # Window and delay-buffer stage at each corner
    set window [dict create]
    set stage [dict create]
    foreach scene $scenes {
        set arrivals [lsort -real [dict get $free $scene]]
        if {[llength $arrivals] == 0} {
            utl::error FLW 982 "No register of clk outside the gated branches"
        }
        dict set window $scene [list [lindex $arrivals 0] [lindex $arrivals end]]
        set delays {}
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]]} {
                continue
            }
            lassign [clock_buffer_pins $inst] input output
            if {$input ne "" && $output ne ""} {
                lappend delays [expr {[clock_scene_arrival [clock_pin_name $output] $scene]
                                      - [clock_scene_arrival [clock_pin_name $input] $scene]}]
            }
        }
        if {[llength $delays] == 0} {
            utl::error FLW 981 "No delay buffer to measure a stage by"
        }
        dict set stage $scene [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
        puts [format "Window of the free registers at %s: %.3f to %.3f ns, delay buffer %.3f ns" \
                  $scene {*}[dict get $window $scene] [dict get $stage $scene]]
    }

    set moved 0
    set delayed 0
    set added 0
    set removed 0
    foreach gate [lsort [dict keys $branches]] {
        set low [dict create]
        set high [dict create]
        set none [dict create]
        foreach scene $scenes {
            set arrivals {}
            foreach iterm [dict get $branches $gate] {
                lappend arrivals [clock_scene_arrival [clock_pin_name $iterm] $scene]
            }
            set arrivals [lsort -real $arrivals]
            dict set low $scene [lindex $arrivals 0]
            dict set high $scene [lindex $arrivals end]
            dict set none $scene 0.0
        }
        set excess [clock_window_excess $window $low $high $none]
        if {$excess <= 0.0} {
            continue
        }
        set inst [$block findInst $gate]
        set clock [$inst findITerm CLK]
        set before [clock_scene_arrivals $clock $scenes]
        set best $excess
        set choice ""
        set count 0

        # Up the tree
        set net [$clock getNet]
        set sole [expr {[llength [$net getITerms]] == 2}]
        while {1} {
            set driver [clock_net_driver $net]
            if {$driver eq "" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set sole [expr {$sole && [clock_droppable [$driver getInst]]}]
            set input [lindex [clock_buffer_pins [$driver getInst]] 0]
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
            set shift [dict create]
            dict for {scene arrival} [clock_scene_arrivals $input $scenes] {
                dict set shift $scene [expr {[dict get $before $scene] - $arrival}]
            }
            set loads [expr {[llength [$net getITerms]] - 1 + ($sole ? 0 : 1)}]
            set candidate [clock_window_excess $window $low $high $shift]
            if {$loads <= $fanout_limit && $candidate < $best - 0.001} {
                set best $candidate
                set choice $net
            }
            set sole [expr {$sole && [llength [$net getITerms]] == 2}]
        }

        # Delay buffers ahead of the gate
        for {set buffers 1} {$buffers <= 3} {incr buffers} {
            set shift [dict create]
            foreach scene $scenes {
                dict set shift $scene [expr {-$buffers * [dict get $stage $scene]}]
            }
            set candidate [clock_window_excess $window $low $high $shift]
            if {$candidate < $best - 0.001} {
                set best $candidate
                set choice ""
                set count $buffers
            }
        }

        if {$choice ne ""} {
            set from [[$clock getNet] getName]
            incr removed [clock_move_pin $clock $choice]
            incr moved
            puts [format "Gate %s: excess %.3f ns; clock pin from %s to %s, excess %.3f ns" \
                      $gate $excess $from [$choice getName] $best]
        } elseif {$count > 0} {
            set location [$inst getLocation]
            for {set step 0} {$step < $count} {incr step} {
                clock_insert_buffer $master clkbalance $clock $location
                incr added
            }
            incr delayed
            puts [format "Gate %s: excess %.3f ns; %d delay buffers, excess %.3f ns" $gate $excess $count $best]
        }
    }
    global_connect
    puts "Gated branches held in the window: $moved moved up the tree ($removed delay buffers removed),\
        $delayed delayed by $added buffers"
    return [expr {$moved + $delayed}]
}

# ----------------------------------------------------------------------------
# One root for the register tree and the gate and bank tree
# ----------------------------------------------------------------------------
# The tree builder gives the clock gates and banks one tree and the registers
# another, both driven from the port, and balances the register tree through a
# chain of delay buffers from the port. Paths between the two trees then share
# no clock cell, so the 5% derates apply to their whole insertion without any
# pessimism removed: on the sign-off extraction of route-08 (run clock-09)
# that was 87 of the 95 worst register paths at the slow corner, and cost them
# 0.34 ns on average. The chain is fed instead from the output of the other
# tree's root buffer, at the delay buffer whose input arrival is nearest that
# output's (slow corner, placement parasitics), and the delay buffers above it
# are removed. Both trees then share the port's wire and that buffer. Returns
# the number of delay buffers removed.
proc clock_common_root {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 991 "No clock port $port_name for the common root"
    }
    set root ""
    set heads {}
    foreach iterm [[$port getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {[string match delaybuf_* $name]} {
            lappend heads [$iterm getInst]
        } elseif {[string match clkbuf_* $name]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq "" || [llength $heads] == 0} {
        puts "Common clock root for $port_name: no delay chain beside the root buffer"
        return 0
    }
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_output $iterm
        }
    }
    set target [clock_pin_arrival $root_output]

    set removed 0
    foreach head $heads {
        # The chain from the port down, nearest the port first
        set chain {}
        set buffer $head
        while {1} {
            lappend chain $buffer
            set output ""
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            set loads {}
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                break
            }
            set buffer [[lindex $loads 0] getInst]
            if {![string match delaybuf_* [$buffer getName]]} {
                break
            }
        }

        # The buffer whose input arrives nearest the root's output
        set choice ""
        set best ""
        foreach buffer $chain {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set gap [expr {abs([clock_pin_arrival $iterm] - $target)}]
                    if {$best eq "" || $gap < $best} {
                        set best $gap
                        set choice $iterm
                    }
                }
            }
        }
        incr removed [clock_move_pin $choice [$root_output getNet]]
        puts [format "Common clock root for %s: delay chain fed from %s (%.3f ns) at %s" \
            $port_name [[$root_output getNet] getName] $target [[$choice getInst] getName]]
    }
    global_connect
    return $removed
}

# ----------------------------------------------------------------------------
# Bank clock pins at the end of a long wire
# ----------------------------------------------------------------------------
# A bank's clock pin loads its net with under 4 fF, so its slew is that of
# the wire that reaches it. In run signoff-14, bank 3 of the correlation
# store, in the north-west corner, sat at the end of a branch of three
# buffers 0.21 to 0.26 ns apart (fast corner), and its A_CLK slew was
# 0.484 ns against the Liberty's 0.476 ns (typical) and 0.402 ns against
# 0.380 ns (fast). A bank whose A_CLK slew, at any loaded corner, exceeds
# that corner's Liberty limit less MARGIN (a fraction) gets a buffer just
# outside its edge at the pin, which drives the pin alone. The buffer's
# input takes the wire's slew instead, against a standard cell's limit.
# Needs propagated clocks and parasitics of the nets. Returns the number
# of banks buffered.

# A place for a cell outside the nearest edge of the instance's box to the
# pin, OFFSET_UM beyond it, in database units
proc clock_outside_pin {iterm offset_um} {
    set block [ord::get_db_block]
    set offset [expr {round($offset_um * [$block getDbUnitsPerMicron])}]
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]] \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] - px py
    return [list $px $py]
}

# The worst slew of a pin at one corner, from report_slews (ns)
proc clock_pin_slew {pin_name scene} {
    sta::redirect_string_begin
    report_slews -scene $scene [get_pins $pin_name]
    set text [sta::redirect_string_end]
    if {![regexp {\^\s+([0-9.]+):([0-9.]+)\s+v\s+([0-9.]+):([0-9.]+)} $text - a b c d]} {
        utl::error FLW 993 "Cannot read the slew of $pin_name at $scene: $text"
    }
    return [expr {max($a, $b, $c, $d)}]
}

proc clock_bank_slew {margin master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 994 "No cell $master_name for the banks' clock buffers"
    }
    # The banks' A_CLK limit at each corner, from the corner's Liberty
    set limits [dict create]
    foreach {scene variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
        foreach lib $::env($variable) {
            if {![string match *$::env(SRAM)* [file tail $lib]]} {
                continue
            }
            set handle [open $lib]
            set text [read $handle]
            close $handle
            if {[regexp {pin\s*\(\s*"?A_CLK"?\s*\)\s*\{[^\}]*?max_transition\s*:\s*"?([0-9.eE+-]+)"?} $text - limit]} {
                dict set limits $scene $limit
            }
        }
        if {![dict exists $limits $scene]} {
            utl::error FLW 995 "No A_CLK max_transition in the $scene Liberty of $::env(SRAM)"
        }
    }
    set buffered 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM)} {
            continue
        }
        set clock [$inst findITerm A_CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set over ""
        dict for {scene limit} $limits {
            set slew [clock_pin_slew "[$inst getName]/A_CLK" $scene]
            if {$slew > $limit * (1.0 - $margin)} {
                append over [format " %s %.2f ns (limit %.3f)" $scene $slew $limit]
            }
        }
        if {$over eq ""} {
            continue
        }
        set buffer [clock_insert_buffer $master bankclkbuf $clock [clock_outside_pin $clock 4]]
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
            }
        }
        puts "Bank [$inst getName]: A_CLK slew$over; buffer [$buffer getName] drives the pin"
        incr buffered
    }
    global_connect
    sta::delays_invalid
    puts "Banks whose clock pin got a buffer: $buffered"
    return $buffered
}
