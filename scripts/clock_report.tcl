# ============================================================================
# clock_report.tcl : clock insertion delay and spread at one corner
# ============================================================================
# Arrivals are the late (max) arrivals of the clock's rising edge at each
# sink, with the SDC's derates. One session reads one corner, as sign-off
# does: with several corners loaded a generated clock's latency mixes them.
# The parasitics are a SPEF of the sign-off extraction, which must annotate
# every clock net, unless CLOCK_ESTIMATE names the flow's estimate
# (placement or global_route) for a database before routing.

proc stop {text} {
    puts "CLOCK REPORT ERROR: $text"
    exit 1
}

proc lookup {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : {}}]
}

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CLOCK_DB CLOCK_CORNER FLOW_DIR SRAM_COUNT LAYER_PARASITICS_FILE} {
    if {[setting $name] eq ""} {
        stop "$name is not set (run from the Makefile's environment)"
    }
}
set database $::env(CLOCK_DB)
if {![file exists $database]} {
    stop "database $database is missing"
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow typ fast}} {
    stop "corner $corner is not one of slow, typ, fast"
}

set sdc [setting CLOCK_SDC]
if {$sdc eq ""} {
    set sdc $::env(FLOW_DIR)/constraints/func.sdc
}
if {![file exists $sdc]} {
    stop "SDC $sdc is missing"
}

set estimate [setting CLOCK_ESTIMATE]
set spef     [setting CLOCK_SPEF]
if {$estimate eq ""} {
    if {$spef eq ""} {
        stop "no SPEF for corner $corner (CLOCK_SPEF), and no estimate asked for (CLOCK_ESTIMATE)"
    }
    if {![file exists $spef]} {
        stop "SPEF $spef is missing"
    }
} elseif {$estimate ni {placement global_route}} {
    stop "CLOCK_ESTIMATE $estimate is not placement or global_route"
} elseif {$spef ne ""} {
    stop "both a SPEF and an estimate are given"
}

# Targets in ns, empty where the corner has none
set targets [dict create latest [setting CLOCK_LATEST_TARGET] spread [setting CLOCK_SPREAD_TARGET]]
dict for {figure value} $targets {
    if {$value ne "" && ![string is double -strict $value]} {
        stop "target $figure '$value' is not a number"
    }
}

# Listed figures in ns: the best figure on a sign-off extraction of a missed
# target, which a new layout may not exceed. A figure past its listed one
# fails the report. They are judged on an extraction only, not on the flow's
# estimate, and are empty where the corner's target has none.
set listed [dict create latest [setting CLOCK_LATEST_LISTED] spread [setting CLOCK_SPREAD_LISTED]]
dict for {figure value} $listed {
    if {$value ne "" && ![string is double -strict $value]} {
        stop "listed $figure figure '$value' is not a number"
    }
    if {$value ne "" && [dict get $targets $figure] eq ""} {
        stop "listed $figure figure $value is given for a corner without a $figure target"
    }
}

set clocks {clk ring_clk}
set measured clk

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
set variable [string toupper $corner]_LIB_FILES
if {[llength [setting $variable]] == 0} {
    stop "$variable is not set"
}
foreach library $::env($variable) {
    if {![file exists $library]} {
        stop "Liberty file $library is missing"
    }
    read_liberty $library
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
if {!$tree_built} {
    stop "$database has no clock tree"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The port budgets in the SDC count from the built tree once this is set
set ::clock_tree_built 1
if {$spef ne ""} {
    set divider [lindex [exec grep -m1 -a {^\*DIVIDER} $spef] 1]
    if {$divider eq ""} {
        stop "$spef has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    if {[catch {read_spef $spef} message]} {
        stop "reading $spef failed: $message"
    }
    sta::set_path_divider /
}
if {[catch {read_sdc $sdc} message]} {
    stop "reading $sdc failed: $message"
}
foreach name $clocks {
    if {[sta::find_clock $name] eq "NULL"} {
        stop "clock $name is not defined in $sdc"
    }
}
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    set parasitics "$spef"
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -[expr {$estimate eq "placement" ? "placement" : "global_routing"}]
    set parasitics "estimated from [string map {_ { }} $estimate], the flow's layer values"
}
sta::find_timing_cmd 1

# Every net of the clock network must carry the extraction: an unannotated
# net is timed with its pin loads alone and reads early
set scene [sta::cmd_scene]
set clock_nets 0
set unloaded {}
set unannotated {}
foreach net [sta::find_all_clk_nets] {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        } else {
            incr loads
        }
    }
    # A tree buffer left without a load has nothing to time, and the
    # extraction writes no net for it
    if {$loads == 0} {
        lappend unloaded [$net getName]
        continue
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [sta::get_port_pin [get_ports -quiet [$bterm getName]]]
        }
    }
    if {$driver eq ""} {
        stop "no driver found for clock net [$net getName]"
    }
    incr clock_nets
    if {$spef ne "" && ![sta::parasitics_annotated $driver $scene]} {
        lappend unannotated [$net getName]
    }
}
if {$clock_nets == 0} {
    stop "no clock net with a driver in $database"
}
if {[llength $unannotated]} {
    foreach name [lrange $unannotated 0 9] {
        puts "not annotated: $name"
    }
    stop "[llength $unannotated] of $clock_nets clock nets are not annotated by $spef"
}

# ----------------------------------------------------------------------------
# Sinks and their arrivals
# ----------------------------------------------------------------------------
# arrival: {clock group} -> {pin time ...}; sinks: {clock group} -> pins
set arrival   [dict create]
set sinks     [dict create]
set unclocked 0

foreach pin [all_registers -clock_pins] {
    set name   [get_full_name $pin]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set group  [expr {[$master isBlock] ? "SRAMs" : "registers"}]

    set vertex [lindex [$pin vertices] 0]
    set latest [dict create]
    set paths  [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \^max (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
            continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
            dict set latest $clock $time
        }
    }
    $paths finish

    if {[dict size $latest] == 0} {
        incr unclocked
    }
    dict for {clock time} $latest {
        dict lappend sinks [list $clock $group] $name
        dict lappend arrival [list $clock $group] $name $time
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Database:    $database"
puts "SDC:         $sdc"
puts "Corner:      $corner ([join [lmap library $::env($variable) {file tail $library}] {, }])"
puts "Parasitics:  $parasitics"
puts "Clock nets:  $clock_nets[expr {$spef ne "" ? ", every one annotated" : ""}]"
if {[llength $unloaded]} {
    puts "Clock nets without a load, not timed: [llength $unloaded] ([join [lsort $unloaded] {, }])"
}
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
set figures [dict create]
puts [format "%-9s %-10s %6s %9s %9s %9s %9s  %s" clock sinks count min mean max spread "earliest and latest sink"]
foreach clock $clocks {
    set all {}
    foreach group {registers SRAMs all} {
        if {$group eq "all"} {
            set times $all
        } else {
            set times [lookup $arrival [list $clock $group]]
            lappend all {*}$times
        }
        set count [expr {[llength $times] / 2}]
        if {$count == 0} {
            puts [format "%-9s %-10s %6d %9s %9s %9s %9s" $clock $group 0 - - - -]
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
        puts [format "%-9s %-10s %6d %9.3f %9.3f %9.3f %9.3f  %s, %s" $clock $group $count \
            $low [expr {$sum / $count}] $high [expr {$high - $low}] $earliest $latest]
        if {$clock eq $measured && $group eq "registers"} {
            dict set figures latest $high
            dict set figures spread [expr {$high - $low}]
        }
    }
}
puts ""

# ----------------------------------------------------------------------------
# Sections that must be present
# ----------------------------------------------------------------------------
if {$unclocked} {
    lappend faults "$unclocked register clock pins without an arrival"
}
foreach clock $clocks {
    if {[llength [lookup $sinks [list $clock registers]]] == 0} {
        lappend faults "clock $clock reaches no register"
    }
}
set banks [llength [lookup $sinks [list $measured SRAMs]]]
if {$banks != $::env(SRAM_COUNT)} {
    lappend faults "clock $measured reaches $banks SRAM clock pins, $::env(SRAM_COUNT) expected"
}
foreach figure {latest spread} {
    if {![dict exists $figures $figure]} {
        lappend faults "no $figure figure for $measured"
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL $fault"
    }
    stop "[llength $faults] figures or sections missing"
}

# ----------------------------------------------------------------------------
# Figures against the targets
# ----------------------------------------------------------------------------
set labels [dict create latest "latest register" spread "register spread"]
set past {}
foreach figure {latest spread} {
    set value  [dict get $figures $figure]
    set target [dict get $targets $figure]
    set bound  [dict get $listed $figure]
    set line [format "FIGURE %-4s %-3s %-16s %6.3f ns" $corner $measured [dict get $labels $figure] $value]
    if {$target eq ""} {
        puts "$line  no target"
    } elseif {$value <= $target} {
        puts [format "%s  target %5.2f  met" $line $target]
    } else {
        set line [format "%s  target %5.2f  MISSED by %.3f" $line $target [expr {$value - $target}]]
        if {$bound eq "" || $estimate ne ""} {
            puts $line
        } elseif {$value <= $bound} {
            puts [format "%s, within the listed %.3f" $line $bound]
        } else {
            puts [format "%s, PAST the listed %.3f by %.3f" $line $bound [expr {$value - $bound}]]
            lappend past "$corner $figure [format %.3f $value] ns past the listed [format %.3f $bound] ns"
        }
    }
}
if {[llength $past]} {
    stop "[llength $past] figures past their listed figure: [join $past {; }]"
}
puts "clock_report: done"
