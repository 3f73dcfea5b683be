# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clocks at 25 MHz from one source, so they are timed
# as synchronous here. Chains that pass from ring to main flops do so through
# a lockup latch.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 1.50 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable high: every scan flop takes its scan input and every clock gate
# is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Test mode high: the reset pins drive their domains through the bypass muxes,
# so shifting through the synchronizer flops never resets a domain.
set_case_analysis 1 [get_ports test_mode]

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
# Scan interface
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

set ring [at_mean_arrival ring_clk]

# The chain that holds the ring-domain flops is timed against ring_clk at
# the end that touches them; which chain and which end follow from the
# stitching by placement
set ring_registers [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_registers [get_full_name $cell] 1
}

proc ring_end {port registers direction} {
    if {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [dict exists $registers [get_full_name $cell]]} {
            return 1
        }
    }
    return 0
}

foreach {ports direction} {{scan_in[*]} input {scan_out[*]} output} {
    set main_ports {}
    set ring_ports {}
    foreach port [get_ports $ports] {
        if {[ring_end $port $ring_registers $direction]} {
            lappend ring_ports $port
        } else {
            lappend main_ports $port
        }
    }
    if {$direction eq "input"} {
        set_input_delay {*}$main -max 16.0 $main_ports
        set_input_delay {*}$main -min  0.0 $main_ports
        if {[llength $ring_ports]} {
            set_input_delay {*}$ring -max 16.0 $ring_ports
            set_input_delay {*}$ring -min  0.0 $ring_ports
        }
    } else {
        set_output_delay {*}$main -max 16.0 $main_ports
        set_output_delay {*}$main -min  0.0 $main_ports
        if {[llength $ring_ports]} {
            set_output_delay {*}$ring -max 16.0 $ring_ports
            set_output_delay {*}$ring -min  0.0 $ring_ports
        }
    }
}

# ----------------------------------------------------------------------------
# Functional ports at their functional budgets
# ----------------------------------------------------------------------------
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

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min  0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min  0.0 $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set_input_delay {*}$main 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]

# rst_n is held inactive by the tester during shift and reaches the main
# domain's reset pins through the bypass mux; it gets a bound, not a cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n: it does not toggle while the chains shift.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is held inactive during shift and reaches the ring domain's
# reset pins through the bypass mux; it gets a bound, not a cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on ring_rst_n: it does not toggle while the chains shift.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Ring to main domain
# ----------------------------------------------------------------------------
# A scan flop does not capture its D pin while scan_en is high, so the
# functional paths from ring-domain flops to main-domain D pins get no hold
# check in this mode. Scan paths (SCD) and the lockup latch keep theirs.
set functional_inputs {}
foreach cell [all_registers -clock clk -cells] {
    set pins [get_pins -of_objects $cell]
    set names {}
    foreach pin $pins {
        lappend names [get_property $pin lib_pin_name]
    }
    set data [lsearch -exact $names D]
    if {$data >= 0 && [lsearch -exact $names SCD] >= 0} {
        lappend functional_inputs [lindex $pins $data]
    }
}

# Before scan insertion there are no scan flops, and nothing to exempt
if {[llength $functional_inputs]} {
    set_false_path -hold -from [get_clocks ring_clk] -to $functional_inputs
}
