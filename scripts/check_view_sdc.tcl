# ============================================================================
# check_view_sdc.tcl : hand-off SDC read back into a new session
# ============================================================================

set design  $::env(DESIGN_NAME)
set sdc     $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set spef    $::env(CHECK_SPEF)
set lefs    $::env(CHECK_LEFS)
set libs    $::env(CHECK_LIBS)

foreach path [concat $lefs $libs [list $netlist $spef $sdc]] {
    if {![file isfile $path] || ![file readable $path]} {
        puts "FAIL $sdc: cannot check: $path is missing or unreadable"
        exit 1
    }
}

set faults {}

proc report_faults {} {
    foreach fault $::faults {
        puts "FAIL $::sdc: $fault"
    }
    if {[llength $::faults]} {
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Text of the constraints
# ----------------------------------------------------------------------------
# The file is checked before it is read, because a sourced file of this
# machine would read here and be missing on the chip's.
set machine_roots {}
foreach name {FLOW_HOME PDK_ROOT FLOW_DIR WORK_HOME PLATFORM_DIR} {
    if {[info exists ::env($name)] && [string length $::env($name)] > 1} {
        lappend machine_roots [string trimright $::env($name) /]
    }
}

set handle [open $sdc]
set text   [read $handle]
close $handle

set number 0
foreach line [split $text "\n"] {
    incr number
    if {![regexp {^\s*#} $line]
        && [regexp {(^|[;\[\{])\s*(source|read_sdc|load|package\s+require)(\s|$)} $line -> -> command]} {
        lappend faults "line $number: $command reads another file: [string trim $line]"
    }
    foreach word [regexp -all -inline {\S+} $line] {
        set word [string trimleft $word "\{\[\"'=("]
        if {[regexp {(^|\W)(::)?env\(} $word]} {
            lappend faults "line $number: reads the environment of the build machine: $word"
            continue
        }
        if {[regexp {^(/|~/)[A-Za-z_.]} $word]} {
            lappend faults "line $number: names a path of the build machine: $word"
            continue
        }
        foreach root $machine_roots {
            if {[string first $root $word] >= 0} {
                lappend faults "line $number: names a path of the build machine: $word"
                break
            }
        }
    }
}
report_faults

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# Each warning or error of a step is a fault, because a constraint that
# matches nothing is only a warning to the tool.
proc captured {step script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\[(WARNING|ERROR) \S+\]|Warning:|Error:)} $line]} {
            lappend ::faults "$step: [string trim $line]"
        }
    }
    if {$failed} {
        lappend ::faults "$step: $message"
    }
    return $failed
}

set start [clock seconds]

captured "kit libraries" {
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

captured "netlist [file tail $netlist]" {
    read_verilog $netlist
    link_design $design
}
report_faults

if {[captured "constraints" {read_sdc $sdc}]} {
    report_faults
}

captured "parasitics [file tail $spef]" {read_spef $spef}

# The SDC leaves the clocks ideal, as the flow's own do. A routed block's
# tree is in the netlist and the parasitics, so its clocks are propagated.
if {$::env(VIEWS_STAGE) eq "routed"} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clocks, constrained endpoints and slack
# ----------------------------------------------------------------------------
set periods {}
foreach name {clk ring_clk} {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        lappend faults "no clock $name"
        continue
    }
    set source [get_property $clock sources]
    if {[llength $source] != 1 || [get_full_name $source] ne $name} {
        lappend faults "clock $name is not defined on the port $name"
    }
    lappend periods "$name [format %.3f [get_property $clock period]] ns"
}

set setup_ok 1
captured "check_setup" {
    set setup_ok [check_setup -verbose]
}
if {!$setup_ok} {
    lappend faults "check_setup reports unconstrained or unclocked timing (above)"
}

captured "timing" {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set tns   [total_negative_slack -max]
}
if {![info exists setup] || abs($setup) > 1e20} {
    lappend faults "no setup slack: no constrained path"
}
report_faults
puts [format "Worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" $setup $hold $tns]

puts [format "ok   %s: %s, no warning, check_setup clean, worst setup slack %.3f ns (hold %.3f ns) with %s, in %d s" \
    $sdc [join $periods ", "] $setup $hold [file tail $spef] [expr {[clock seconds] - $start}]]
