# ============================================================================
# views_lib.tcl : timing model of the block at one corner
# ============================================================================
# One session per corner: with several corners loaded, the fast model got the
# slow corner's clock-to-output. The model is of the functional mode. One of
# the shift mode came out the same within 0.1 ps, because the scan flops'
# setup arcs on D and SCD carry no condition on SCE, so case analysis on
# scan_en removes neither.

set design $::env(DESIGN_NAME)
set out    $::env(VIEWS_OUT)
set work   $::env(VIEWS_WORK)
set corner $::env(VIEWS_CORNER)

read_db $::env(VIEWS_DB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_spef $out/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints without a driver on the clock ports
# ----------------------------------------------------------------------------
# write_timing_model counts a clock port's driving cell into every arc, which
# would add that cell's delay to each clock-to-output and clock tree path, so
# the driving cells are set on the other inputs only.
set handle [open $out/${design}_func.sdc]
set text [read $handle]
close $handle

set edited {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {![regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line]} {
            utl::error FLW 986 "Cannot keep the driving cell off the clock ports in: $line"
        }
    }
    lappend edited $line
}
set model_sdc $work/${design}_func_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $edited "\n"]
close $handle
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
if {$::env(VIEWS_STAGE) eq "routed"} {
    set_propagated_clock [all_clocks]
}

# The model holds the tree's insertion delay; the chip adds its own source
# latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
