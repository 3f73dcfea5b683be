# ============================================================================
# fanout_report.tcl : high-fanout signal nets and their buffering
# ============================================================================

proc stop {text} {
    puts "FANOUT REPORT ERROR: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {FANOUT_DB FANOUT_SDC SLOW_LIB_FILES LAYER_PARASITICS_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set (run from the Makefile's environment)"
    }
}
foreach file [list $::env(FANOUT_DB) $::env(FANOUT_SDC) {*}$::env(SLOW_LIB_FILES)] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}
set report_limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 64}]
set report_ports [expr {[info exists ::env(FANOUT_PORTS)] ? $::env(FANOUT_PORTS) : {}}]

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(FANOUT_DB)
if {[catch {read_sdc $::env(FANOUT_SDC)} message]} {
    stop "reading $::env(FANOUT_SDC) failed: $message"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Logical nets through repeaters
# ----------------------------------------------------------------------------
# A tree of buffers and inverters counts as one net from the first driver
# that is not a repeater (or an input port) to the pins that are not
# repeater inputs.
proc repeater {inst} {
    return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list NULL [$bterm getName]]
        }
    }
    return {}
}

# walk NET: returns {sinks repeaters depth clock sinkpins}
proc walk {net} {
    set sinks     0
    set repeaters 0
    set depth     0
    set clock     0
    set pins      {}
    set frontier  [list [list $net 0]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item current level
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[repeater $inst]} {
                    incr repeaters
                    set depth [expr {max($depth, $level + 1)}]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$level + 1}]]
                        }
                    }
                } else {
                    incr sinks
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        set clock 1
                    }
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    incr sinks
                    lappend pins [$bterm getName]
                }
            }
        }
        set frontier $next
    }
    return [list $sinks $repeaters $depth $clock $pins]
}

proc worst_arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return {}
        }
        set pin [sta::get_port_pin $port]
    }
    set worst {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && [string is double $value] && abs($value) < 1e6 && ($worst eq "" || $value > $worst)} {
            set worst $value
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Survey
# ----------------------------------------------------------------------------
set rows {}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver [driver_name $net]
    if {$driver eq ""} {
        continue
    }
    lassign $driver inst source
    if {$inst ne "NULL" && [repeater $inst]} {
        continue
    }
    lassign [walk $net] sinks repeaters depth clock pins
    if {$sinks <= $report_limit} {
        continue
    }
    if {$clock || [$net getSigType] eq "CLOCK"} {
        incr clock_nets
        continue
    }

    set start [worst_arrival $source]
    set delay {}
    set late  {}
    foreach pin $pins {
        set arrival [worst_arrival $pin]
        if {$arrival ne "" && ($delay eq "" || $arrival > $delay)} {
            set delay $arrival
            set late  $pin
        }
    }
    if {$start ne "" && $delay ne ""} {
        set delay [format %.3f [expr {$delay - $start}]]
    } else {
        set delay "untimed"
    }
    lappend rows [list $source $sinks $repeaters $depth $delay $late]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Database:  $::env(FANOUT_DB)"
puts "Corner:    slow, parasitics estimated from placement"
puts "Nets with more than $report_limit sinks, through repeaters: [llength $rows] ($clock_nets clock nets left out)"
puts ""
puts [format "%-60s %6s %9s %5s %9s  %s" source sinks repeaters depth delay(ns) "latest sink"]
foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts [format "%-60s %6d %9d %5d %9s  %s" {*}$row]
}

# ----------------------------------------------------------------------------
# Insertion from ports
# ----------------------------------------------------------------------------
# The latest data arrival of any path from the port, which for a reset is its
# insertion to the farthest reset pin
if {[llength $report_ports] > 0} {
    puts ""
    puts [format "%-12s %11s %9s  %s" port arrival(ns) slack(ns) endpoint]
}
foreach port $report_ports {
    if {[get_ports -quiet $port] eq ""} {
        stop "port $port is not in the design"
    }
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        stop "no timed path from $port"
    }
    set end [lindex $ends 0]
    puts [format "%-12s %11.3f %9.3f  %s" $port [expr {[$end data_arrival_time] * 1e9}] [expr {[$end slack] * 1e9}] \
              [get_full_name [[$end vertex] pin]]]
}
