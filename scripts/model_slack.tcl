# ============================================================================
# model_slack.tcl : port slack of the block, flat or as its model
# ============================================================================
# One corner a session. MODEL_SIDE flat reads the block's netlist (the final
# database, or MODEL_NETLIST) with MODEL_SPEF, and MODEL_SIDE model reads the
# timing model as a cell in a wrapper of the same ports: MODEL_MAX_LIB for
# setup and MODEL_MIN_LIB, if given, for hold. Both sides get the same
# constraints, with every port delay counted from the clock pins and the
# derates of MODEL_SDC, and each port's worst setup and hold slack for a
# rising and a falling data edge is written to MODEL_OUT.

set side    $::env(MODEL_SIDE)
set design  $::env(DESIGN_NAME)
set corner  $::env(MODEL_CORNER)

foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
    if {[info exists ::env(MODEL_DB)] && $::env(MODEL_DB) ne ""} {
        read_db $::env(MODEL_DB)
    } else {
        foreach lef $::env(MODEL_LEFS) {
            read_lef $lef
        }
        read_verilog $::env(MODEL_NETLIST)
        link_design $design
    }
    read_spef $::env(MODEL_SPEF)
} elseif {$side eq "model"} {
    foreach lef [concat $::env(MODEL_LEFS) [list $::env(MODEL_BLOCK_LEF)]] {
        read_lef $lef
    }
    if {[info exists ::env(MODEL_MIN_LIB)] && $::env(MODEL_MIN_LIB) ne ""} {
        read_liberty -max $::env(MODEL_MAX_LIB)
        read_liberty -min $::env(MODEL_MIN_LIB)
    } else {
        read_liberty $::env(MODEL_MAX_LIB)
    }

    # Wrapper: the pin order view gives each port, its direction and bit
    set handle [open $::env(MODEL_PINS)]
    set widths [dict create]
    set directions [dict create]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^#} $line] || [llength $line] < 4 || [lindex $line 0] in {edge supply}} {
            continue
        }
        set port [lindex $line 2]
        set base $port
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $port -> base bit
        dict set directions $base [lindex $line 3]
        if {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} {
            dict set widths $base [expr {$bit + 1}]
        }
    }
    close $handle

    set wrapper $::env(MODEL_WORK)/${design}_wrapper_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $handle "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [dict keys $widths] { string cat "." $base "(" $base ")" }]
    puts $handle "  $design u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design}_wrapper
} else {
    puts stderr "model_slack.tcl: MODEL_SIDE is flat or model, not $side"
    exit 2
}

# ----------------------------------------------------------------------------
# Constraints from the clock pins
# ----------------------------------------------------------------------------
create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name ring_clk -period 50 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk

# The model holds the tree's insertion delay in its arcs, which count only
# on a propagated clock
set_propagated_clock [all_clocks]

set mode_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $mode_ports]} {
    set_case_analysis 0 $mode_ports
}
set main_inputs [get_ports -quiet {rx1_* rx2_* ref1_* ref2_*}]
set ring_inputs [get_ports -quiet {ring_in_*}]
set main_outputs [get_ports -quiet {out1_* out2_*}]
set ring_outputs [get_ports -quiet {ring_out_*}]
set_input_delay 0 -clock clk $main_inputs
set_input_delay 0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock clk $main_outputs
set_output_delay 0 -clock ring_clk $ring_outputs
# The constraints' driver and load unless MODEL_DRIVER or MODEL_LOAD (pF)
# tries others
set driver [expr {[info exists ::env(MODEL_DRIVER)] ? $::env(MODEL_DRIVER) : "sg13g2_buf_2"}]
set load [expr {[info exists ::env(MODEL_LOAD)] ? $::env(MODEL_LOAD) : 0.015}]
set_driving_cell -lib_cell $driver -pin X [concat $main_inputs $ring_inputs]
set_load $load [concat $main_outputs $ring_outputs]

# The derates of the block's constraints, on both sides
set handle [open $::env(MODEL_SDC)]
set derates [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\s*set_timing_derate\s}]
close $handle
if {![llength $derates]} {
    puts stderr "model_slack.tcl: $::env(MODEL_SDC) sets no derate"
    exit 1
}
foreach line $derates {
    eval $line
}

# ----------------------------------------------------------------------------
# Worst slack of each port and data edge
# ----------------------------------------------------------------------------
proc port_slack {port direction edge delay} {
    set ends [sta::find_timing_paths -${edge}_$direction $port -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1]
    set worst none
    foreach end $ends {
        set slack [$end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "none" ? "none" : [format %.4f [expr {$worst * 1e9}]]}]
}

set ports 0
set handle [open $::env(MODEL_OUT) w]
foreach {group direction} [list $main_inputs from $ring_inputs from $main_outputs to $ring_outputs to] {
    foreach port $group {
        set row [list [get_full_name $port]]
        foreach delay {max min} {
            foreach edge {rise fall} {
                lappend row [port_slack $port $direction $edge $delay]
            }
        }
        puts $handle [join $row " "]
        incr ports
    }
}
close $handle
puts "model_slack.tcl: $side slack of $ports ports at $corner in $::env(MODEL_OUT)"
