# ============================================================================
# eco.tcl : timing repair on the routed block
# ============================================================================
# Reads the routed and filled database with the sign-off command's extracted
# parasitics (of the final database, whose nets are the same), mends the
# clock tree's far gates and spread nets, repairs setup and hold, and routes
# again only what changed. Writes 6_1_fill.odb and its
# SDC for the ECO variant; the flow's final step then makes 6_final.odb and
# the GDS from it.

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
# The filled database before the final step: the final database has the
# L-shaped die, whose notch obstructions the final step cannot handle
# (ODB-1111), and the final step sets the L again from the ECO's database
read_db $::env(ECO_SOURCE)/6_1_fill.odb

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set existing [dict create]
foreach net [[ord::get_db_block] getNets] {
    dict set existing [$net getName] 1
}

# The fillers go first, so that new cells can be legalized.
remove_fillers

# Clock tree: with ECO_CLOCK_EDITS = 1, the gated branches are held in the
# free registers' window on the extraction, at both corners (see
# clock_split.tcl). The tree step's other mends are not made again here: on
# the routed tree of run signoff-16 a gate buffer and 35 split nets widened
# the spread by 28 ps slow and 44 ps fast. The new and moved tree buffers
# are legalized with every other cell locked, count as changed, and their
# nets are routed afresh. The edited nets lose the tree's non-default rule,
# on which the incremental global route stopped with GRT-0183 (heap
# underflow). The incremental global route is opened and closed here even
# without edits: on the database of an earlier ECO pass, repair_design
# stopped with EST-0104 (inconsistent parasitics state) unless it had been.
source $::env(FLOW_DIR)/flow/clock_split.tcl
global_route -start_incremental
if {$::env(ECO_CLOCK_EDITS)} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    clock_branch_window sg13g2_buf_16 $::env(CLOCK_FANOUT_LIMIT)
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [lsort -unique $::clock_edit_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        $net setNonDefaultRule NULL
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

# The extraction without the clock nets that the edits changed, which keep
# their placement estimate instead of parasitics of wires that no longer
# match their pins
set changed_names $::env(RESULTS_DIR)/eco_changed_nets.txt
set handle [open $changed_names w]
foreach name [lsort -unique $::clock_edit_nets] {
    if {[dict exists $existing $name]} {
        puts $handle $name
    }
}
close $handle
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
foreach corner {slow fast} {
    set spef($corner) $::env(RESULTS_DIR)/eco_${corner}.spef
    exec $python $::env(FLOW_DIR)/scripts/spef_drop_nets.py \
        $::env(ECO_SPEF_[string toupper $corner]) $spef($corner) $changed_names >@ stdout
}

# Every net is first estimated from placement, so that the nets that the
# repair below makes or changes get estimated loads; the extraction then
# replaces the estimate on every net it has. Without the estimate the new
# nets had no wire load at all (EST-0027) and the ECO of signoff-01 drove up
# to 249 fF with new buf_1 cells (1.27 ns); with it, the same repair ends at
# -0.017 ns instead of +0.032 ns, buffering with larger cells.
estimate_parasitics -placement
read_spef -corner slow $spef(slow)
read_spef -corner fast $spef(fast)

# read_spef drops the estimate of every net that the file lacks, which left
# the clock edits' 157 nets of signoff-07 without any wire (run eco-07), so
# those nets are estimated again
set estimated 0
foreach name [lsort -unique $::clock_edit_nets] {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
        est::estimate_parasitic_net $net
        incr estimated
    }
}
sta::delays_invalid
puts "Clock nets of the edits estimated from placement: $estimated"

proc eco_figures {} {
    return [format "setup WNS %.3f ns, TNS %.3f ns (slow); hold WNS %.3f ns (fast)" \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}] \
        [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
}
puts "Before the ECO, after the clock edits: [eco_figures]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental

# Capacitance against the extracted loads. In signoff-10 two placement-repair
# buffers (sg13g2_buf_1) drove 350.7 and 309.3 fF against 300 fF after both
# ECO passes, though each pass began with repair_design on the extraction
# that showed them; that database was not kept, so why repair_design left
# them is not known. Each pass now lists the drivers over the limit before
# and after repair_design, with what could keep repair_design from them, and
# resizes what is left itself (eco_cap_repair, below).
source $::env(FLOW_DIR)/flow/eco_cap.tcl
eco_cap_report 0.0 "on the extraction, before repair_design"

# Bank outputs over their load limit less 5%, bank inputs over their slew
# limit less 5%, and bank clock pins over their slew limit less 10%, get a
# buffer at the pin (see eco_cap.tcl and
# clock_split.tcl), in every pass, ahead of the repairs that time them. The
# resizer's insert_buffer goes first: after an edit by odb alone, the first
# resizer command stopped with EST-0104 (inconsistent parasitics state) in
# a test on a small block.
eco_bank_output_repair 0.05 sg13g2_buf_4
eco_bank_input_repair 0.05 sg13g2_buf_4
clock_bank_slew 0.10 sg13g2_buf_4

# Nets over the fanout limit only by their antenna diodes. The resizer
# counts a diode as a load and sign-off does not. In the first pass of a
# test on signoff-16's base, repair_design split 13 such nets with
# sg13g2_buf_1 cells, and one of them drove 418 fF round a bank at a slew of
# 2.63 ns against 2.507 ns. Such a net is kept from repair_design.
proc eco_diode_fanout_nets {} {
    set limit ""
    foreach lib $::env(SLOW_LIB_FILES) {
        set handle [open $lib]
        regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $handle] - limit
        close $handle
        if {$limit ne ""} {
            break
        }
    }
    if {$limit eq ""} {
        utl::error FLW 933 "No default_max_fanout in $::env(SLOW_LIB_FILES)"
    }
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [llength [$net getBTerms]]
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr diodes
            } else {
                incr loads
            }
        }
        if {$diodes > 0 && $loads <= $limit && $loads + $diodes > $limit} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Slew, capacitance and fanout first: the extracted loads are heavier than
# the global router's estimate, which the flow repaired against
set diode_nets [eco_diode_fanout_nets]
puts "Nets over the fanout limit only by antenna diodes, kept from repair_design: [llength $diode_nets]"
if {[llength $diode_nets] > 0} {
    set_dont_touch [get_nets $diode_nets]
}
repair_design -verbose
if {[llength $diode_nets] > 0} {
    unset_dont_touch [get_nets $diode_nets]
}
eco_cap_report 0.0 "after repair_design"

# Weak drivers on long nets. On the routed block the resizer's buffering
# builds its trees from global routes and fails on these nets (RSZ-0075,
# RSZ-0074), and cells such as a221oi and o21ai have no larger size: in
# eco-05 an a221oi_1 and an o21ai_1 drove 49 and 66 fF each at 0.9 ns a
# stage on the worst path. Each output on a path under SLACK ns whose slew
# exceeds SLEW ns gets a buffer at its driver, round after round until no
# such output is left. The drivers of a round are collected before the
# first buffer goes in, since an edit leaves the paths found before it
# dangling. Buffers as strong as CELL and this pass's own are left alone:
# another buffer only adds a stage there. The names carry the variant,
# since a later pass adds its own.
proc eco_buffer_slow_drivers {slack slew cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set prefix eco_drive_$::env(FLOW_VARIANT)
    regexp {_(\d+)$} $cell - strength
    set count 0
    for {set round 0} {$round < 8} {incr round} {
        set drivers {}
        foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                         -slack_max $slack -sort_by_slack] {
            foreach pin [[$end path] pins] {
                if {[sta::pin_direction $pin] ne "output" || [get_property $pin slew_max] < $slew} {
                    continue
                }
                # Ports have no instance terminal, the banks' outputs are left
                # to the bank's own drive, and the launch clock's pins to the
                # clock mends
                set name [get_full_name $pin]
                set iterm [$block findITerm $name]
                if {$iterm eq "NULL" || $name in $drivers} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$inst getPlacementStatus] ne "PLACED" || [[$iterm getNet] getSigType] eq "CLOCK"
                    || [string match ${prefix}_* [$inst getName]]
                    || ([regexp {^sg13g2_buf_(\d+)$} $master - size] && $size >= $strength)} {
                    continue
                }
                lappend drivers $name
            }
        }
        foreach name $drivers {
            set iterm [$block findITerm $name]
            set inst [$iterm getInst]
            set location [$inst getLocation]
            insert_buffer -net [get_nets [[$iterm getNet] getName]] -buffer_cell $cell \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
            puts "Slow driver $name ([[$inst getMaster] getName]) buffered"
            incr count
        }
        puts "Slow drivers, round $round: [llength $drivers] buffered; [eco_figures]"
        if {[llength $drivers] == 0} {
            break
        }
    }
    return $count
}
# Unchanged cells stay where they are; only new and resized cells move. The
# banks are FIRM and unchanged too: counted as changed (runs eco-03 to
# eco-05), their 2,666 routed nets were routed afresh on every pass, of
# the 2,742 to 2,885 nets that each pass routed.
# The legalizer's moves leave the moved cells' nets with the estimate of
# their old places, so every net of a new, resized or moved cell is estimated
# again. A net estimated by itself changes no delay until the delays are
# invalidated.
proc eco_estimate_changed {unchanged} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $unchanged [$inst getName]] || [[$inst getMaster] isFiller]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    foreach name [dict keys $nets] {
        est::estimate_parasitic_net [sta::find_net $name]
    }
    sta::delays_invalid
    return [dict size $nets]
}

proc eco_legalize {masters} {
    set locked {}
    set unchanged [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            dict set unchanged $name 1
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            dict set unchanged $name 1
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $unchanged
}

# In eco-07 the extraction of the routed nets came out 0.28 ns slower than
# the placement estimate of the pass on its worst path, so the repair aims
# that far above zero. Its buffers go in at their drivers and move when
# legalized (up to 103 um there), so timing is taken again on the legal
# places and repaired once more.
set setup_margin 0.3
eco_buffer_slow_drivers 0.1 0.45 sg13g2_buf_4
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 0.03 -verbose
puts "After repair: [eco_figures]"
set unchanged [eco_legalize $masters]
puts "Nets estimated again: [eco_estimate_changed $unchanged]"
puts "After legalization: [eco_figures]"
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 0.03 -verbose
set unchanged [eco_legalize $masters]
puts "Nets estimated again: [eco_estimate_changed $unchanged]"
puts "After the second repair and legalization: [eco_figures]"

# Every driver over the limit less the flow's capacitance margin, on the
# extraction of unchanged nets and the estimate of changed ones, gets the
# smallest size of its cell that carries its load within the margin, or a
# buffer where its cell has no such size. The margin covers the rerouting
# of its net, since a resized cell's nets are routed afresh.
# The bank outputs and inputs again, in case the timing repair took a buffer
# away or put a slow one at a pin
if {[eco_cap_repair [expr {$::env(CAP_MARGIN) / 100.0}]] + [eco_bank_output_repair 0.05 sg13g2_buf_4]
    + [eco_bank_input_repair 0.05 sg13g2_buf_4] > 0} {
    set unchanged [eco_legalize $masters]
    puts "Nets estimated again: [eco_estimate_changed $unchanged]"
}
eco_cap_report 0.0 "before routing"
puts "After the capacitance repair: [eco_figures]"

# The nets of every new, resized or moved cell are routed afresh
set rerouted 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $unchanged [$inst getName]] || [[$inst getMaster] isFiller]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}

# So are the clock nets that the clock edits changed: a driver that kept some
# of its sinks still has wires to those that went to a copy
foreach name [lsort -unique $::clock_edit_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

# Nets that the detailed router left with a marker are routed afresh too
set marked {}
if {[file exists $::env(ECO_SOURCE_DRC)]} {
    set handle [open $::env(ECO_SOURCE_DRC)]
    foreach line [split [read $handle] "\n"] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            lappend marked [string map {\\ ""} $name]
        }
    }
    close $handle
}
foreach name [lsort -unique $marked] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "Nets routed afresh: $rerouted ([llength [lsort -unique $marked]] named by the router's DRC report)"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------
# The same end iteration as the flow's routing: the ECO of signoff-01 had 2
# markers from its seventh iteration on and was stopped at the ninth
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Antenna rounds with the flow's ratio margin. The nets that get a diode are
# routed afresh: joined to the old route, a diode hung from Metal4 and left
# the Metal3 gate unprotected (eco-07).
proc eco_diode_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict incr nets [$net getName]
            }
        }
    }
    return $nets
}

set rounds 0
while {[check_antennas] && $rounds < 4} {
    set before [eco_diode_nets]
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    set protected 0
    dict for {name count} [eco_diode_nets] {
        if {[dict exists $before $name] && [dict get $before $name] == $count} {
            continue
        }
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr protected
    }
    puts "Antenna round $rounds: $protected nets with new diodes routed afresh"
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
