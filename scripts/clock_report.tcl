# ============================================================================
# clock_report.tcl : clock insertion delay and skew by corner
# ============================================================================
# Arrivals are the late (max) arrivals of the clock's rising edge at each
# sink, with the SDC's derates. A database without a tree is an error unless
# CLOCK_IDEAL=1 asks for ideal clocks.

proc stop {text} {
    puts "CLOCK REPORT ERROR: $text"
    exit 1
}

proc lookup {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : {}}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {WORK_HOME PLATFORM DESIGN_NICKNAME FLOW_VARIANT FLOW_DIR PLATFORM_DIR SRAM_COUNT LAYER_PARASITICS_FILE} {
    if {![info exists ::env($name)]} {
        stop "$name is not set (run from the Makefile's environment)"
    }
}
set results $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/$::env(FLOW_VARIANT)

if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
    set database $::env(CLOCK_DB)
} elseif {[file exists $results/6_final.odb]} {
    set database $results/6_final.odb
} else {
    set database $results/4_cts.odb
}
if {![file exists $database]} {
    stop "database $database is missing"
}

set final_sdc [file rootname $database].sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    set sdc $::env(CLOCK_SDC)
} elseif {[file tail $database] eq "6_final.odb" && [file exists $final_sdc]} {
    set sdc $final_sdc
} else {
    set sdc $::env(FLOW_DIR)/constraints/func.sdc
}
if {![file exists $sdc]} {
    stop "SDC $sdc is missing"
}

set ideal [expr {[info exists ::env(CLOCK_IDEAL)] && $::env(CLOCK_IDEAL) eq "1"}]
set clocks {clk ring_clk}
set corners {slow fast}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    set variable [string toupper $corner]_LIB_FILES
    if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
        stop "$variable is not set"
    }
    foreach library $::env($variable) {
        if {![file exists $library]} {
            stop "Liberty file $library is missing"
        }
        read_liberty -corner $corner $library
    }
}
read_db $database
set block [ord::get_db_block]

set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        set tree_built 1
        break
    }
}
if {!$tree_built && !$ideal} {
    stop "$database has no clock tree; set CLOCK_IDEAL=1 to report it with ideal clocks"
}
if {$tree_built && $ideal} {
    stop "$database has a clock tree; report it with propagated clocks"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The port budgets in the SDC count from the built tree once this is set
if {!$ideal} {
    set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
    stop "reading $sdc failed: $message"
}
foreach name $clocks {
    if {[sta::find_clock $name] eq "NULL"} {
        stop "clock $name is not defined in $sdc"
    }
}

# An ideal clock's insertion delay is its SDC latency, which the timer does
# not report per sink; the arrivals it propagates through the untreed clock
# nets are not used by timing. Ideal sinks are therefore given 0 ns, which
# holds only while the SDC sets no clock latency.
if {$ideal} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {[string match *set_clock_latency* $text]} {
        stop "$sdc sets a clock latency, which this report does not read for ideal clocks"
    }
    unset_propagated_clock [all_clocks]
    set parasitics "none (ideal clocks)"
} else {
    set_propagated_clock [all_clocks]
    # The flow's wire parasitics, fitted to the sign-off extraction
    source $::env(LAYER_PARASITICS_FILE)
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        if {![file exists $::env(CLOCK_SPEF)]} {
            stop "SPEF $::env(CLOCK_SPEF) is missing"
        }
        read_spef $::env(CLOCK_SPEF)
        set parasitics "$::env(CLOCK_SPEF), for every corner"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}
sta::find_timing_cmd 1

# ----------------------------------------------------------------------------
# Sinks and their arrivals
# ----------------------------------------------------------------------------
# arrival: {clock corner group} -> {pin time ...}; sinks: {clock group} -> pins
set arrival   [dict create]
set sinks     [dict create]
set unclocked 0

foreach pin [all_registers -clock_pins] {
    set name   [get_full_name $pin]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set group [expr {[$master isBlock] ? "SRAMs" : "registers"}]

    set vertex [lindex [$pin vertices] 0]
    set latest [dict create]
    set paths  [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner clock]} {
            continue
        }
        if {$ideal} {
            set time 0.0
        } else {
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        }
        set key [list $clock $corner]
        if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
            dict set latest $key $time
        }
    }
    $paths finish

    if {[dict size $latest] == 0} {
        incr unclocked
    }
    set clocked {}
    dict for {key time} $latest {
        lassign $key clock corner
        if {$clock ni $clocked} {
            lappend clocked $clock
            dict lappend sinks [list $clock $group] $name
        }
        dict lappend arrival [list $clock $corner $group] $name $time
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Database:    $database"
puts "SDC:         $sdc"
puts "Clocks:      [expr {$ideal ? {ideal} : {propagated}}]"
puts "Parasitics:  $parasitics"
set gates 0
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        incr gates
    }
}
puts "Clock gates: $gates, not sinks"
puts "Sinks that no clock reaches: $unclocked"
puts ""

set faults {}
foreach clock $clocks {
    puts [string repeat - 100]
    puts "Clock $clock, period [format %.2f [expr {[[sta::find_clock $clock] period] * 1e9}]] ns"
    puts [string repeat - 100]
    puts [format "%-6s %-10s %6s %9s %9s %9s %9s  %s" corner sinks count min mean max skew "earliest and latest sink"]
    foreach corner $corners {
        set all {}
        foreach group {registers SRAMs all} {
            if {$group eq "all"} {
                set times $all
                set expected [expr {[llength [lookup $sinks [list $clock registers]]]
                                    + [llength [lookup $sinks [list $clock SRAMs]]]}]
            } else {
                set times [lookup $arrival [list $clock $corner $group]]
                set expected [llength [lookup $sinks [list $clock $group]]]
                lappend all {*}$times
            }
            set count [expr {[llength $times] / 2}]
            if {$count != $expected} {
                lappend faults "$clock $corner $group: [expr {$expected - $count}] sinks without an arrival"
            }
            if {$count == 0} {
                puts [format "%-6s %-10s %6d %9s %9s %9s %9s" $corner $group 0 - - - -]
                continue
            }
            set low  Inf
            set high -Inf
            set sum  0.0
            foreach {name time} $times {
                set sum [expr {$sum + $time}]
                if {$time < $low} {
                    set low $time
                    set earliest $name
                }
                if {$time > $high} {
                    set high $time
                    set latest $name
                }
            }
            puts [format "%-6s %-10s %6d %9.3f %9.3f %9.3f %9.3f  %s, %s" $corner $group $count \
                $low [expr {$sum / $count}] $high [expr {$high - $low}] $earliest $latest]
        }
    }
    puts ""
}

# ----------------------------------------------------------------------------
# Sections that must be present
# ----------------------------------------------------------------------------
foreach clock $clocks {
    if {[llength [lookup $sinks [list $clock registers]]] == 0} {
        lappend faults "clock $clock reaches no register"
    }
}
set banks [llength [lookup $sinks [list clk SRAMs]]]
if {$banks != $::env(SRAM_COUNT)} {
    lappend faults "clock clk reaches $banks SRAM clock pins, $::env(SRAM_COUNT) expected"
}

# The timer's own summary, for comparison with the table. Its minimum is the
# early arrival, so it reads lower than the table's.
if {!$ideal} {
    foreach corner $corners {
        puts "report_clock_latency, corner $corner:"
        report_clock_latency -clocks [get_clocks $clocks] -scenes $corner
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL $fault"
    }
    puts "CLOCK REPORT ERROR: [llength $faults] missing sections"
    exit 1
}
puts "clock_report: done"
