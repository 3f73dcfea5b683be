# ============================================================================
# model_slack.tcl : port slack of the block, flat or as its model
# ============================================================================
# One corner a session. MODEL_SIDE flat reads the final database with the
# view parasitics, and MODEL_SIDE model reads the view timing model as a
# cell in a wrapper of the same ports. Both are timed with the same
# constraints, which count every port delay from the clock pins, and each
# port's worst setup and hold slack is written to MODEL_OUT.

set side    $::env(MODEL_SIDE)
set design  $::env(DESIGN_NAME)
set views   $::env(MODEL_VIEWS)
set corner  $::env(MODEL_CORNER)

foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
    read_db $::env(MODEL_DB)
    read_spef $views/${design}_$corner.spef
} elseif {$side eq "model"} {
    foreach lef $::env(MODEL_LEFS) {
        read_lef $lef
    }
    read_lef $views/${design}.lef
    read_liberty $views/${design}_$corner.lib

    # Wrapper: the pin order view gives each port, its direction and bit
    set handle [open $views/${design}_pins.txt]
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

# The model gives the tree's insertion delay as clock-tree-path arcs, which
# count only on a propagated clock
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports {scan_en test_mode}]
set main_inputs [get_ports {rx1_* rx2_* ref1_* ref2_*}]
set ring_inputs [get_ports {ring_in_*}]
set main_outputs [get_ports {out1_* out2_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay 0 -clock clk $main_inputs
set_input_delay 0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock clk $main_outputs
set_output_delay 0 -clock ring_clk $ring_outputs
set_driving_cell -lib_cell sg13g2_buf_2 [concat $main_inputs $ring_inputs]
set_load 0.015 [concat $main_outputs $ring_outputs]

# ----------------------------------------------------------------------------
# Worst slack of each port
# ----------------------------------------------------------------------------
proc port_slack {port direction side} {
    set ends [sta::find_timing_paths -$direction $port -path_delay $side \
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

set handle [open $::env(MODEL_OUT) w]
foreach {ports direction} [list $main_inputs from $ring_inputs from $main_outputs to $ring_outputs to] {
    foreach port $ports {
        set name [get_full_name $port]
        puts $handle "$name [port_slack $port $direction max] [port_slack $port $direction min]"
    }
}
close $handle
puts "model_slack.tcl: $side slack of [llength [concat $main_inputs $ring_inputs $main_outputs $ring_outputs]] ports at $corner in $::env(MODEL_OUT)"
