# ============================================================================
# views_lib.tcl : timing model of the block at one corner
# ============================================================================
# One session per corner: with several corners loaded, the fast model got the
# slow corner's clock-to-output. The model is of the functional mode. One of
# the shift mode came out the same within 0.1 ps, because the scan flops'
# setup arcs on D and SCD carry no condition on SCE, so case analysis on
# scan_en removes neither. The model written here is raw: model_fit.py
# makes the setup and hold views from it.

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
# Constraints without port drivers
# ----------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc of that
# input, and the chip then adds its own driver again, so the model is
# written without them. model_fit.py then sets the setup and hold arcs from
# flat timing with the driving cell and the derates.
set handle [open $out/${design}_func.sdc]
set text [read $handle]
close $handle

set edited {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        continue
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

write_timing_model -library_name ${design}_$corner -cell_name $design $work/${design}_${corner}_raw.lib
