# ============================================================================
# scan_stitch.tcl : scan chains re-stitched by placement
# ============================================================================
# Runs before the clock tree, on the placed database. The clock tree's own
# detailed placement legalizes the lockup latches and tie cells added here.

set block  [ord::get_db_block]
set db     [ord::get_db]
set um     [expr {double([$block getDbUnitsPerMicron])}]
set chains $::env(SCAN_CHAINS)

# Lengths may differ by this many flops at most
set balance 2

namespace eval scan {}

proc scan::is_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

proc scan::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc scan::loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Left to the legalizer, which moves the cell inside the core
proc scan::place_beside {inst bterm} {
    lassign [scan::pin_center $bterm] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Net on an instance's pin, made if the pin is open
proc scan::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Units in strips of equal height, an even number of them, each run through
# by x in turns: the path starts at the south-west corner of the set and
# ends at its north-west corner. Each unit is {x y flop...}.
proc scan::strip_order {units} {
    if {[llength $units] < 2} {
        return $units
    }
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 0]
        lappend ys [lindex $unit 1]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y0)}]

    # A strip of height h costs its width once and about h / 3 per unit
    set best [expr {sqrt(3.0 * $width * $height / [llength $units])}]
    set count [expr {2 * max(1, round($height / (2.0 * $best)))}]
    set pitch [expr {$height / $count}]

    set strips [lrepeat $count {}]
    foreach unit $units {
        set index [expr {min($count - 1, int(([lindex $unit 1] - $y0) / $pitch))}]
        lset strips $index [linsert [lindex $strips $index] end $unit]
    }
    set order {}
    set index 0
    foreach strip $strips {
        if {$index % 2} {
            lappend order {*}[lsort -real -decreasing -index 0 $strip]
        } else {
            lappend order {*}[lsort -real -increasing -index 0 $strip]
        }
        incr index
    }
    return $order
}

proc scan::flops_of {units} {
    set flops {}
    foreach unit $units {
        lappend flops {*}[lrange $unit 2 end]
    }
    return $flops
}

# Chain as wired, from its scan-out port back to its scan-in port through
# buffers. Returns the flops and latches from scan_in on, or an error.
proc scan::trace_chain {index} {
    set block [ord::get_db_block]
    set out [$block findBTerm "scan_out\[$index\]"]
    set net [$out getNet]
    set elements {}
    set seen [dict create]
    while {1} {
        set source [scan::driver_of $net]
        if {$source eq ""} {
            return -code error "chain $index: net [$net getName] has no driver"
        }
        if {[string match *dbBTerm* $source]} {
            if {[$source getName] ne "scan_in\[$index\]"} {
                return -code error "chain $index starts at port [$source getName]"
            }
            return [lreverse $elements]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[scan::is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_sdf* $master] && [[$source getMTerm] getName] eq "Q"} {
            lappend elements $inst
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sg13g2_dllrq* $master]} {
            lappend elements $inst
            set net [[$inst findITerm D] getNet]
        } else {
            return -code error "chain $index: [$net getName] is driven by [$inst getName] ($master)"
        }
        if {[dict exists $seen $inst]} {
            return -code error "chain $index loops at [$inst getName]"
        }
        dict set seen $inst 1
        if {$net eq "NULL"} {
            return -code error "chain $index: [$inst getName] has an open scan input"
        }
    }
}

# Manhattan length of a chain through its ports, in um
proc scan::chain_length {index elements} {
    set block [ord::get_db_block]
    set at [scan::pin_center [$block findBTerm "scan_in\[$index\]"]]
    set total 0
    foreach inst $elements {
        set next [scan::center $inst]
        incr total [scan::distance $at $next]
        set at $next
    }
    incr total [scan::distance $at [scan::pin_center [$block findBTerm "scan_out\[$index\]"]]]
    return [expr {$total / double([$block getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Chains as the flow left them
# ----------------------------------------------------------------------------
# Spare flops keep their scan inputs tied low and stay off the chains
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        utl::error FLW 700 "[$inst getName] ($master) is not a scan flop"
    }
}
set total [llength $flops]

set before 0.0
for {set index 0} {$index < $chains} {incr index} {
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 701 "Port $name is missing"
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            utl::error FLW 702 "Port $name has no pin"
        }
    }
    if {[catch {scan::trace_chain $index} elements]} {
        utl::warn FLW 703 "Chain before stitching: $elements"
        set before NaN
    } elseif {$before ne "NaN"} {
        set before [expr {$before + [scan::chain_length $index $elements]}]
    }
}
puts "Spare flops left off the chains: $spare_flops"
puts "Scan flops: $total, chains before stitching: [expr {$before eq "NaN" ? "open" : [format "%.0f um" $before]}]"

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
set domain_of [dict create]
set members   [dict create]
foreach flop $flops {
    set clocks {}
    foreach clock [get_property [get_pins [$flop getName]/CLK] clocks] {
        lappend clocks [get_full_name $clock]
    }
    if {[llength $clocks] != 1} {
        utl::error FLW 704 "[$flop getName] has [llength $clocks] clocks ($clocks)"
    }
    dict set domain_of $flop $clocks
    dict lappend members $clocks $flop
}

# The largest domain fills every chain; the other goes to the start or the
# end of one chain
set domains {}
dict for {domain list} $members {
    lappend domains [list $domain [llength $list]]
}
set domains [lsort -integer -decreasing -index 1 $domains]
if {[llength $domains] > 2} {
    utl::error FLW 705 "Scan flops in [llength $domains] clock domains: $domains"
}
foreach entry $domains {
    puts "Domain [lindex $entry 0]: [lindex $entry 1] scan flops"
}
set main [lindex $domains 0 0]
set side [lindex $domains 1 0]

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# A first stage is named stage1 in gp_sync and gp_reset_sync, or takes its D
# straight from a flop of the other domain. Each is kept just ahead of the
# flop that it feeds, so that no chain can end on it.
set first_stage [dict create]
set follower    [dict create]
foreach flop $flops {
    set net [[$flop findITerm D] getNet]
    set source [expr {$net eq "NULL" ? "" : [scan::driver_of $net]}]
    while {$source ne "" && [string match *dbITerm* $source] && [scan::is_buffer [$source getInst]]} {
        set net [[[$source getInst] findITerm A] getNet]
        set source [scan::driver_of $net]
    }
    set crossing [expr {$source ne "" && [string match *dbITerm* $source]
        && [dict exists $domain_of [$source getInst]]
        && [dict get $domain_of [$source getInst]] ne [dict get $domain_of $flop]}]
    if {$crossing || [regexp {(^|\.)stage1\$} [$flop getName]]} {
        dict set first_stage $flop 1
    }
}
if {![dict size $first_stage]} {
    utl::error FLW 706 "No synchronizer first stage found"
}
dict for {flop unused} $first_stage {
    set net [[$flop findITerm Q] getNet]
    set next {}
    foreach load [expr {$net eq "NULL" ? {} : [scan::loads_of $net]}] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $domain_of $inst]} {
            lappend next $inst
        }
    }
    if {[llength $next] == 1 && [dict get $domain_of $next] eq [dict get $domain_of $flop]
        && ![dict exists $first_stage $next]} {
        dict set follower $flop [lindex $next 0]
    }
}
puts "Synchronizer first stages: [dict size $first_stage], kept with their second stage: [dict size $follower]"

# ----------------------------------------------------------------------------
# Units to order
# ----------------------------------------------------------------------------
set paired [dict create]
dict for {flop next} $follower {
    dict set paired $next 1
}
set units [dict create $main {} $side {}]
foreach flop $flops {
    if {[dict exists $paired $flop]} {
        continue
    }
    set group [list $flop]
    if {[dict exists $follower $flop]} {
        lappend group [dict get $follower $flop]
    }
    set x 0
    set y 0
    foreach inst $group {
        lassign [scan::center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $group]
    dict lappend units [dict get $domain_of $flop] [list [expr {double($x) / $count}] [expr {double($y) / $count}] {*}$group]
}

# ----------------------------------------------------------------------------
# Bands by y, one for each chain
# ----------------------------------------------------------------------------
set sizes {}
for {set band 0} {$band < $chains} {incr band} {
    lappend sizes [expr {$total / $chains + ($band < $total % $chains)}]
}

# The side domain joins the band that holds its centre
set side_units [dict get $units $side]
set side_count [llength [scan::flops_of $side_units]]
set side_band -1
if {$side_count} {
    set y 0.0
    foreach unit $side_units {
        set y [expr {$y + [lindex $unit 1] * ([llength $unit] - 2)}]
    }
    set y [expr {$y / $side_count}]
    set below 0
    foreach unit [dict get $units $main] {
        if {[lindex $unit 1] < $y} {
            incr below [expr {[llength $unit] - 2}]
        }
    }
    set side_band [expr {min($chains - 1, $below * $chains / $total)}]
    if {$side_count > [lindex $sizes $side_band]} {
        utl::error FLW 707 "$side_count $side flops do not fit one chain"
    }
}

set bands [lrepeat $chains {}]
set band 0
set filled 0
set limit [expr {[lindex $sizes 0] - ($side_band == 0 ? $side_count : 0)}]
foreach unit [lsort -real -index 1 [dict get $units $main]] {
    while {$band < $chains - 1 && $filled >= $limit} {
        incr band
        incr limit [expr {[lindex $sizes $band] - ($side_band == $band ? $side_count : 0)}]
    }
    lset bands $band [linsert [lindex $bands $band] end $unit]
    incr filled [expr {[llength $unit] - 2}]
}

# Bands go to the chains in the order of their scan-in pins, south first
set by_pin {}
for {set index 0} {$index < $chains} {incr index} {
    lappend by_pin [list $index [lindex [scan::pin_center [$block findBTerm "scan_in\[$index\]"]] 1]]
}
set chain_of_band {}
foreach entry [lsort -integer -index 1 $by_pin] {
    lappend chain_of_band [lindex $entry 0]
}

# ----------------------------------------------------------------------------
# Order within each band
# ----------------------------------------------------------------------------
# Each band is one path from its south-west to its north-west corner, run in
# the direction that is shorter from the pins. The side domain's flops make a
# path of their own, which goes after the band's, with a lockup latch between
# the two, so that the chain ends in the side domain as the specification
# places it.
set plan [dict create]
for {set band 0} {$band < $chains} {incr band} {
    set index [lindex $chain_of_band $band]
    set in  [scan::pin_center [$block findBTerm "scan_in\[$index\]"]]
    set out [scan::pin_center [$block findBTerm "scan_out\[$index\]"]]

    set main_path [scan::flops_of [scan::strip_order [lindex $bands $band]]]
    set options [list [list $main_path] [list [lreverse $main_path]]]
    if {$band == $side_band} {
        set side_path [scan::flops_of [scan::strip_order $side_units]]
        set options {}
        foreach first [list $main_path [lreverse $main_path]] {
            foreach second [list $side_path [lreverse $side_path]] {
                lappend options [list $first $second]
            }
        }
    }

    # A reversed path puts each synchronizer's first stage after its second,
    # so an option that would end the chain on a first stage is left out.
    # On the placement with the spare cells the shortest option ended chain
    # 6 on u_ring_reset.stage1.
    set best ""
    foreach option $options {
        if {[dict exists $first_stage [lindex $option end end]]} {
            continue
        }
        set at $in
        set cost 0
        foreach segment $option {
            incr cost [scan::distance $at [scan::center [lindex $segment 0]]]
            set at [scan::center [lindex $segment end]]
        }
        incr cost [scan::distance $at $out]
        if {$best eq "" || $cost < $best_cost} {
            set best $option
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error FLW 716 "Chain $index has no order that ends off a synchronizer first stage"
    }
    dict set plan $index $best
}

# ----------------------------------------------------------------------------
# Rules on the plan
# ----------------------------------------------------------------------------
set placed [dict create]
set lengths {}
dict for {index segments} $plan {
    set flops_in_chain [concat {*}$segments]
    foreach flop $flops_in_chain {
        if {[dict exists $placed $flop]} {
            utl::error FLW 708 "[$flop getName] is planned on chains [dict get $placed $flop] and $index"
        }
        dict set placed $flop $index
    }
    lappend lengths [llength $flops_in_chain]
    set last [lindex $flops_in_chain end]
    if {[dict exists $first_stage $last]} {
        utl::error FLW 709 "Chain $index would end on synchronizer first stage [$last getName]"
    }
    foreach segment $segments {
        set domains_seen {}
        foreach flop $segment {
            lappend domains_seen [dict get $domain_of $flop]
        }
        if {[llength [lsort -unique $domains_seen]] != 1} {
            utl::error FLW 710 "Chain $index mixes clock domains without a lockup latch"
        }
    }
}
if {[dict size $placed] != $total} {
    utl::error FLW 711 "[dict size $placed] of $total scan flops are planned on a chain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $balance} {
    utl::error FLW 712 "Chain lengths $lengths differ by $spread flops, $balance allowed"
}

# ----------------------------------------------------------------------------
# Ends of each chain
# ----------------------------------------------------------------------------
# The scan-in pin feeds the chain through its port buffer, if there is one,
# and the scan-out port buffer takes the last flop. Buffers that repair
# placed on the old links are left without loads and removed below. The
# placer put each port buffer near the old end of its chain, so it is moved
# next to its pin.
set sources [dict create]
set sinks   [dict create]
for {set index 0} {$index < $chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set loads [scan::loads_of $net]
    if {[llength $loads] == 1 && [scan::is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        scan::place_beside $buffer $bterm
        set net [[$buffer findITerm X] getNet]
    }
    dict set sources $index $net

    set bterm [$block findBTerm "scan_out\[$index\]"]
    set source [scan::driver_of [$bterm getNet]]
    if {[string match *dbITerm* $source] && [scan::is_buffer [$source getInst]]} {
        scan::place_beside [$source getInst] $bterm
        dict set sinks $index [[$source getInst] findITerm A]
    } else {
        dict set sinks $index $bterm
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set released {}
foreach flop $flops {
    set iterm [$flop findITerm SCD]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        lappend released $net
        $iterm disconnect
    }
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set latches [dict create]

dict for {index segments} $plan {
    set previous [dict get $sources $index]
    set launch ""
    foreach segment $segments {
        if {$launch ne ""} {
            # The latch is open while the launching clock is low, so it holds
            # the launched bit through that clock's rising edge and passes it
            # half a cycle before the capturing clock rises
            set name scan_lockup_$index
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]

            lassign [scan::center $launch] x0 y0
            lassign [scan::center [lindex $segment 0]] x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x [expr {$y + round(3.78 * $um)}]
            $tie setPlacementStatus PLACED

            set previous [scan::pin_net $latch Q]
            dict set latches $index $latch
        }
        foreach flop $segment {
            [$flop findITerm SCD] connect $previous
            set previous [scan::pin_net $flop Q]
        }
        set launch [lindex $segment end]
    }

    set sink [dict get $sinks $index]
    lappend released [$sink getNet]
    $sink disconnect
    $sink connect $previous
}

# The tie cells that drove scan_out in the synthesized netlist stay on nets
# that carry the ports' names, though no port is on them any more. Written
# out, such a net would drive the port beside the chain.
for {set index 0} {$index < $chains} {incr index} {
    set stale [$block findNet "scan_out\[$index\]"]
    if {$stale ne "NULL" && $stale ne [[$block findBTerm "scan_out\[$index\]"] getNet]} {
        if {[llength [scan::loads_of $stale]]} {
            utl::error FLW 715 "Net [$stale getName] has loads but is not on its port"
        }
        lappend released $stale
    }
}

# ----------------------------------------------------------------------------
# Buffers and tie cells left without loads
# ----------------------------------------------------------------------------
# Nothing is created in this loop, so a destroyed net's handle is never
# reused and can be skipped by name. The nets are taken in the order of
# their names: sorted as handles, they followed the memory addresses, so the
# destroyed nets' database ids came free in another order on every run and
# the nets made later took other ids.
set removed 0
set destroyed [dict create]
set released [lmap name [lsort -unique [lmap net $released { $net getName }]] { $block findNet $name }]
while {[llength $released]} {
    set net [lindex $released end]
    set released [lrange $released 0 end-1]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]] || [llength [scan::loads_of $net]]} {
        continue
    }
    set source [scan::driver_of $net]
    if {$source ne "" && [string match *dbITerm* $source]} {
        set inst [$source getInst]
        if {[scan::is_buffer $inst]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            incr removed
            if {$input ne "NULL"} {
                lappend released $input
            }
        } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    if {![llength [$net getITerms]]} {
        dict set destroyed $net 1
        odb::dbNet_destroy $net
    }
}
puts "Buffers and tie cells removed: $removed"

# ----------------------------------------------------------------------------
# Long links
# ----------------------------------------------------------------------------
# Links from the pins to the far bands run up to 2 mm, and a flop's output
# that placement split for fanout can take one load past the limit. Design
# repair buffers both before the clock tree, and mends whatever else
# placement left.
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design
puts "Design repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# ----------------------------------------------------------------------------
# Chains as wired now
# ----------------------------------------------------------------------------
set after 0.0
set rows {}
dict for {index segments} $plan {
    if {[catch {scan::trace_chain $index} elements]} {
        utl::error FLW 713 "Chain after stitching: $elements"
    }
    set expected [concat {*}$segments]
    if {[dict exists $latches $index]} {
        set expected [linsert $expected [llength [lindex $segments 0]] [dict get $latches $index]]
    }
    if {$elements ne $expected} {
        utl::error FLW 714 "Chain $index is not wired as planned"
    }
    set length [scan::chain_length $index $elements]
    set after [expr {$after + $length}]

    set flop_list [concat {*}$segments]
    set domain_list {}
    foreach segment $segments {
        lappend domain_list [dict get $domain_of [lindex $segment 0]]
    }
    set latch [expr {[dict exists $latches $index] ? [[dict get $latches $index] getName] : "-"}]
    lappend rows [list $index [llength $flop_list] [join $domain_list >] [expr {[llength $segments] - 1}] \
        $latch [format %.0f $length] [[lindex $flop_list 0] getName] [[lindex $flop_list end] getName]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [list \
    [format "Scan chains of %s, stitched by placement" [$block getName]] \
    "" \
    [format "%-5s %6s %-13s %7s %-14s %9s  %-56s  %s" \
        chain flops domains changes latch length_um first last]]
foreach row [lsort -integer -index 0 $rows] {
    lappend report [format "%-5s %6s %-13s %7s %-14s %9s  %-56s  %s" {*}$row]
}
lappend report "" \
    [format "Scan flops %d, lockup latches %d, synchronizer first stages %d, spare flops off the chains %d" \
        $total [dict size $latches] [dict size $first_stage] $spare_flops] \
    [format "Chain wire length (Manhattan, through the pins) %.0f um, %s before stitching" \
        $after [expr {$before eq "NaN" ? "open" : [format "%.0f um" $before]}]]
set report [join $report \n]
puts $report

set file [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $file $report
close $file
