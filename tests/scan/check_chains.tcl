# ============================================================================
# check_chains.tcl : scan chain rules on a database or netlist
# ============================================================================
# Reads SCAN_DB (a database) or SCAN_NETLIST (a Verilog netlist). Every fault
# is listed, and any fault fails the check.

set chains  8
set balance 2

foreach name {PLATFORM_DIR SRAM_VIEWS FLOW_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design and clocks
# ----------------------------------------------------------------------------
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

if {[info exists ::env(SCAN_DB)] && $::env(SCAN_DB) ne ""} {
    set design $::env(SCAN_DB)
    read_db $design
} elseif {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
    set design $::env(SCAN_NETLIST)
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    read_lef $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_verilog $design
    link_design grodno_pimc
} else {
    puts "FAIL neither SCAN_DB nor SCAN_NETLIST is set"
    exit 1
}
puts "Design: $design"

# A bad case for this check edits the design here
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    puts "Case: $::env(SCAN_CASE)"
    source $::env(SCAN_CASE)
}

# Shift mode: both clocks from their ports, every gate open
read_sdc $::env(FLOW_DIR)/constraints/shift.sdc

set block [ord::get_db_block]

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Kept by net, since the scan enable's nets have thousands of pins
set sources [dict create]
proc source_of {net} {
    global sources
    if {$net eq "NULL"} {
        return ""
    }
    if {[dict exists $sources $net]} {
        return [dict get $sources $net]
    }
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    set source [lindex $drivers 0]
    if {[llength $drivers] > 1} {
        fault "net [$net getName] has [llength $drivers] drivers"
        set source ""
    }
    dict set sources $net $source
    return $source
}

# Driver of a pin's net behind any buffers, and the inverters passed
proc root_of {iterm} {
    set inversions 0
    set source [source_of [$iterm getNet]]
    while {$source ne "" && [string match *dbITerm* $source]} {
        set master [master_of [$source getInst]]
        if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
            set source [source_of [[[$source getInst] findITerm A] getNet]]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
            incr inversions
            set source [source_of [[[$source getInst] findITerm A] getNet]]
        } else {
            break
        }
    }
    return [list $source $inversions]
}

# Spare cells are named by the floorplan's spare step
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc tied_low {iterm} {
    lassign [root_of $iterm] source inversions
    return [expr {$source ne "" && [string match *dbITerm* $source] && $inversions % 2 == 0
        && [string match sg13g2_tielo* [master_of [$source getInst]]]}]
}

proc clock_of {inst pin} {
    set names {}
    foreach clock [get_property [get_pins [$inst getName]/$pin] clocks] {
        lappend names [get_full_name $clock]
    }
    return [join $names +]
}

# ----------------------------------------------------------------------------
# Flops, domains and synchronizer first stages
# ----------------------------------------------------------------------------
# Spare flops stay off the chains, with D, SCD and SCE tied low
set scan_flops  [dict create]
set spare_flops [dict create]
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[string match sg13g2_sdf* $master] && [is_spare $inst]} {
        dict set spare_flops $inst 1
        foreach pin {D SCD SCE} {
            if {![tied_low [$inst findITerm $pin]]} {
                fault "spare flop [$inst getName] $pin is not tied low"
            }
        }
    } elseif {[string match sg13g2_sdf* $master]} {
        set domain [clock_of $inst CLK]
        if {$domain ni {clk ring_clk}} {
            fault "[$inst getName] is clocked by '$domain'"
        }
        dict set scan_flops $inst $domain
    } elseif {[string match sg13g2_df* $master]} {
        fault "[$inst getName] ($master) is not a scan flop"
    }
}

set first_stages [dict create]
dict for {flop domain} $scan_flops {
    lassign [root_of [$flop findITerm D]] source
    set crossing [expr {$source ne "" && [string match *dbITerm* $source]
        && [dict exists $scan_flops [$source getInst]]
        && [dict get $scan_flops [$source getInst]] ne $domain}]
    if {$crossing || [regexp {(^|\.)stage1\$} [$flop getName]]} {
        dict set first_stages $flop 1
    }
}
if {![dict size $first_stages]} {
    fault "no synchronizer first stage found"
}

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------
set enables 0
set spare_enables 0
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {![string match sg13g2_sdf* $master] && ![string match sg13g2_slgcp* $master]} {
        continue
    }
    if {[is_spare $inst]} {
        if {[tied_low [$inst findITerm SCE]]} {
            incr spare_enables
        } else {
            fault "spare [$inst getName] ($master) SCE is not tied low"
        }
        continue
    }
    lassign [root_of [$inst findITerm SCE]] source inversions
    if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_en" || $inversions} {
        fault "[$inst getName] ($master) SCE is not driven by scan_en"
    } else {
        incr enables
    }
}

# ----------------------------------------------------------------------------
# Chains, traced from scan_out back to scan_in
# ----------------------------------------------------------------------------
set on_chain [dict create]
set rows {}
set lengths {}
set latch_count 0
for {set index 0} {$index < $chains} {incr index} {
    set out [$block findBTerm "scan_out\[$index\]"]
    set in  [$block findBTerm "scan_in\[$index\]"]
    if {$out eq "NULL" || $in eq "NULL"} {
        fault "chain $index has no scan_in or scan_out port"
        continue
    }

    set elements {}
    set inversions 0
    set pin ""
    set source [source_of [$out getNet]]
    set broken ""
    while {1} {
        if {$pin ne ""} {
            lassign [root_of $pin] source passed
            incr inversions $passed
        }
        if {$source eq ""} {
            set broken "no single driver at [expr {$pin eq "" ? "scan_out" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]"
            break
        }
        if {[string match *dbBTerm* $source]} {
            if {[$source getName] ne "scan_in\[$index\]"} {
                set broken "starts at port [$source getName]"
            }
            break
        }
        set inst   [$source getInst]
        set master [master_of $inst]
        set output [[$source getMTerm] getName]
        if {[regexp {^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$} $master]} {
            # Only at scan_out, where the first step has not gone through root_of
            if {[string match sg13g2_inv* $master]} {
                incr inversions
            }
            set pin [$inst findITerm A]
            continue
        }
        if {[lsearch -exact $elements $inst] >= 0} {
            set broken "loops at [$inst getName]"
            break
        }
        if {[dict exists $spare_flops $inst]} {
            fault "spare flop [$inst getName] is on chain $index"
            set pin [$inst findITerm SCD]
            continue
        }
        if {[dict exists $scan_flops $inst] && $output in {Q Q_N}} {
            if {$output eq "Q_N"} {
                incr inversions
            }
            lappend elements $inst
            set pin [$inst findITerm SCD]
        } elseif {[string match sg13g2_dl* $master]} {
            lappend elements $inst
            set pin [$inst findITerm D]
        } else {
            set broken "driven by [$inst getName] ($master) at [expr {$pin eq "" ? "scan_out" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]"
            break
        }
    }
    set elements [lreverse $elements]
    if {$broken ne ""} {
        fault "chain $index is broken: $broken"
    }

    # Flops, latches and domain changes along the chain
    set flops 0
    set latches 0
    set changes 0
    set domains {}
    set previous ""
    set pending_latch ""
    foreach element $elements {
        if {[dict exists $scan_flops $element]} {
            incr flops
            if {[dict exists $on_chain $element]} {
                fault "[$element getName] is on chains [dict get $on_chain $element] and $index"
            }
            dict lappend on_chain $element $index
            set domain [dict get $scan_flops $element]
            if {$previous ne "" && $domain ne $previous} {
                incr changes
                if {$pending_latch eq ""} {
                    fault "chain $index passes from $previous to $domain at [$element getName] without a lockup latch"
                }
            } elseif {$pending_latch ne ""} {
                fault "chain $index has lockup latch [$pending_latch getName] without a domain change"
            }
            if {![llength $domains] || [lindex $domains end] ne $domain} {
                lappend domains $domain
            }
            set previous $domain
            set pending_latch ""
            continue
        }

        # Lockup latch: open while its clock is low, clocked by the
        # launching flop's domain, never reset
        incr latches
        set master [master_of $element]
        if {[$element findITerm GATE_N] eq "NULL"} {
            fault "latch [$element getName] ($master) is not open while its clock is low"
        } else {
            set clock [clock_of $element GATE_N]
            if {$clock ne $previous} {
                fault "latch [$element getName] is clocked by '$clock', its launching flop by '$previous'"
            }
        }
        set reset [$element findITerm RESET_B]
        if {$reset ne "NULL"} {
            lassign [root_of $reset] tie
            if {$tie eq "" || ![string match *dbITerm* $tie] || ![string match sg13g2_tiehi* [master_of [$tie getInst]]]} {
                fault "latch [$element getName] RESET_B is not tied high"
            }
        }
        set pending_latch $element
    }
    if {$pending_latch ne ""} {
        fault "chain $index ends on lockup latch [$pending_latch getName]"
    }
    if {$changes > 1} {
        fault "chain $index changes clock domain $changes times"
    }
    incr latch_count $latches

    set first "-"
    set last  "-"
    set flop_elements [lmap element $elements {expr {[dict exists $scan_flops $element] ? $element : [continue]}}]
    if {[llength $flop_elements]} {
        set first [[lindex $flop_elements 0] getName]
        set last  [[lindex $flop_elements end] getName]
        if {$broken eq "" && [dict exists $first_stages [lindex $flop_elements end]]} {
            fault "chain $index ends on synchronizer first stage $last"
        }
    }
    lappend lengths $flops
    lappend rows [format "%-5d %6d %7d %-13s %7d %9d  %s  ...  %s" \
        $index $flops $latches [join $domains >] $changes [expr {$inversions % 2}] $first $last]
}

# ----------------------------------------------------------------------------
# Every scan flop on a chain, lengths balanced
# ----------------------------------------------------------------------------
set missing 0
dict for {flop domain} $scan_flops {
    if {![dict exists $on_chain $flop]} {
        incr missing
        if {$missing <= 10} {
            fault "[$flop getName] is on no chain"
        }
    }
}
if {$missing > 10} {
    fault "[expr {$missing - 10}] more scan flops are on no chain"
}
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $balance} {
        fault "chain lengths differ by $spread flops ($lengths), $balance allowed"
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts ""
puts [format "%-5s %6s %7s %-13s %7s %9s  %s" chain flops latches domains changes inverted "first ... last"]
foreach row $rows {
    puts $row
}
puts ""
puts "Scan flops: [dict size $scan_flops], on chains: [dict size $on_chain], lockup latches: $latch_count"
puts "Synchronizer first stages: [dict size $first_stages], scan enables traced to scan_en: $enables"
puts "Spare flops off the chains: [dict size $spare_flops], spare scan enables tied low: $spare_enables"
if {[llength $faults]} {
    puts "Scan chain check: FAIL, [llength $faults] faults"
    exit 1
}
puts "Scan chain check: PASS"
