# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period  8.68 [get_ports clk]
create_clock -name ring_clk -period 50.00 [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 1.50 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable low: every scan flop takes its functional input and every clock
# gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Test mode low: each domain's reset comes from its synchronizer, not from the
# bypass mux that passes the reset pin in test.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
# Signal ports only: once the grid is built the supply pins are ports too,
# and OpenSTA crashes on set_load over a supply port
set_load 0.015 [concat [all_inputs] [all_outputs]]

# ----------------------------------------------------------------------------
# Memory outputs
# ----------------------------------------------------------------------------
# The kit's 512x64 Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a
# file whose unit is 1 pF, a limit that no load meets. The outputs are held
# to 0.064 pF instead, the last load of the pin's own delay tables.
set bank_outputs [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] \
    -filter "direction == output"]
set_max_capacitance 0.064 $bank_outputs

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Main clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# band-1 receive
set rx1 [get_ports {rx1_dl_tvalid rx1_dl_tdata[*] rx1_ul_tvalid rx1_ul_tdata[*]}]
set_input_delay {*}$main -max 3.9 $rx1
set_input_delay {*}$main -min 0.0 $rx1

# band-2 receive
set rx2 [get_ports {rx2_dl_tvalid rx2_dl_tdata[*] rx2_ul_tvalid rx2_ul_tdata[*]}]
set_input_delay {*}$main -max 3.1 $rx2
set_input_delay {*}$main -min 0.0 $rx2

# references
set refs [get_ports {ref1_dl_* ref1_ul_* ref2_dl_* ref2_ul_*}]
set_input_delay {*}$main -max 4.3 $refs
set_input_delay {*}$main -min 0.0 $refs

# outputs
set outs [get_ports {out1_dl_* out1_ul_* out2_dl_* out2_ul_*}]
set_output_delay {*}$main -max 4.3 $outs
set_output_delay {*}$main -min 0.0 $outs

# scan ports, idle in this mode
# A scan input whose first flops are ring-domain flops is timed against
# ring_clk. The stitching puts those flops at the end of their chain, so
# this holds only if that order changes
set ring_registers [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_registers [get_full_name $cell] 1
}
set scan_inputs {}
set ring_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
    set ring_load 0
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [dict exists $ring_registers [get_full_name $cell]]} {
            set ring_load 1
        }
    }
    if {$ring_load} {
        lappend ring_scan_inputs $port
    } else {
        lappend scan_inputs $port
    }
}
set_input_delay {*}$main -max 4.3 $scan_inputs
set_input_delay {*}$main -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$main -max 4.3 $scan_outputs
set_output_delay {*}$main -min 0.0 $scan_outputs

# ----------------------------------------------------------------------------
# Ring clock interface
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min  0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min  0.0 $ring_outputs

if {[llength $ring_scan_inputs]} {
    set_input_delay {*}$ring -max 4.3 $ring_scan_inputs
    set_input_delay {*}$ring -min 0.0 $ring_scan_inputs
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set_input_delay {*}$main 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]

# rst_n is asserted asynchronously and released through gp_reset_sync, so its
# paths get a bound instead of a single-cycle check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n: the synchronizer absorbs its release.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted asynchronously and released through gp_reset_sync, so
# its paths get a bound instead of a single-cycle check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on ring_rst_n: the synchronizer absorbs its release.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and ring_clk are asynchronous. Crossings pass through gp_sync or as held
# bundles behind a synchronized handshake, so each path is bounded to one main
# clock period rather than timed between unrelated edges.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Main to ring crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to main crossings, bounded as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to main crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
