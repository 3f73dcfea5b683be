# ============================================================================
# views_spef.tcl : parasitics of the block by corner
# ============================================================================

set design  $::env(DESIGN_NAME)
set out     $::env(VIEWS_OUT)
set corners {slow typ fast}

read_db $::env(VIEWS_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placed database: estimate
# ----------------------------------------------------------------------------
# Only for trying the views before routing. The estimate reads the libraries
# of each corner, and its writer names one file per corner.
if {$::env(VIEWS_STAGE) eq "placed"} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement -spef_file $out/$design.spef
    foreach corner $corners {
        if {![file exists $out/${design}_$corner.spef]} {
            utl::error FLW 983 "estimate_parasitics wrote no $out/${design}_$corner.spef"
        }
        puts "Parasitics of the $corner corner: placement estimate"
    }
} else {
    # ------------------------------------------------------------------------
    # Routed database: extract
    # ------------------------------------------------------------------------
    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {!$wired} {
        utl::error FLW 984 "$::env(VIEWS_DB) has no routed net to extract"
    }

    # The kit's rules hold one model, the nominal one. Each corner's file is
    # that extraction with its capacitance scaled by the corner's factor from
    # VIEWS_CAP_SCALE, as the sign-off corners are made from it. A missing
    # rules file crashes the extractor instead of stopping it
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    if {![file readable $rules]} {
        utl::error FLW 987 "No extraction rules at $rules"
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules

    # adjust_rc scales the extracted values, not the last adjusted ones
    foreach corner $corners {
        set factor [dict get $::env(VIEWS_CAP_SCALE) $corner]
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        puts "Parasitics of the $corner corner: nominal capacitance times $factor"
        write_spef $out/${design}_$corner.spef
    }
}
