# ============================================================================
# eco_cap.tcl : output capacitance against the Liberty limits, in the ECO
# ============================================================================
# The limits are read from the slow Liberty of the standard cells, the
# corner where the loads are heaviest; the loads from the slow corner's
# parasitics as loaded (the sign-off extraction, or the estimate of a net
# that the ECO changed). Outputs of the banks have their own limit and
# their own mend (eco_bank_output_repair, below).

# Cell -> output pin -> max_capacitance in pF, from the Liberty text, for
# the cells whose names match PATTERN
proc eco_cap_read_limits {pattern} {
    set limits [dict create]
    foreach lib $::env(SLOW_LIB_FILES) {
        set handle [open $lib]
        set cell ""
        set pin  ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line - cell]} {
                set pin ""
            } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line - pin]} {
            } elseif {$pin ne "" && [string match $pattern $cell]
                      && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)"?\s*;} $line - value]} {
                dict set limits $cell $pin $value
            }
        }
        close $handle
    }
    if {[dict size $limits] == 0} {
        utl::error FLW 931 "eco_cap: no max_capacitance of $pattern read from $::env(SLOW_LIB_FILES)"
    }
    return $limits
}

# The standard cells' limits, read once a session
proc eco_cap_limits {} {
    if {![info exists ::eco_cap_limits_read]} {
        set ::eco_cap_limits_read [eco_cap_read_limits sg13g2_*]
    }
    return $::eco_cap_limits_read
}

# Drivers whose load exceeds the limit less MARGIN (a fraction): a list of
# {iterm load_pF limit_pF}
proc eco_cap_scan {limits margin} {
    set scene [sta::find_scene slow]
    set over {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $limits $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]
                || ![dict exists $limits $master $pin]} {
                continue
            }
            set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e12}]
            set limit [dict get $limits $master $pin]
            if {$load > $limit * (1.0 - $margin)} {
                lappend over [list $iterm $load $limit]
            }
        }
    }
    return $over
}

# Lists the drivers over the limit less MARGIN, with what could keep
# repair_design from them: the net's signal type and dont_touch flags
proc eco_cap_report {margin label} {
    set over [eco_cap_scan [eco_cap_limits] $margin]
    puts "Capacitance $label: [llength $over] drivers over the limit less [expr {$margin * 100}]%"
    foreach item $over {
        lassign $item iterm load limit
        set inst [$iterm getInst]
        set net  [$iterm getNet]
        puts [format "  %s/%s (%s) drives %.1f fF, limit %.1f fF; net %s, %s, %d pins, net dont_touch %d, cell dont_touch %d, %s" \
                  [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                  [expr {$load * 1000}] [expr {$limit * 1000}] [$net getName] [$net getSigType] \
                  [llength [$net getITerms]] [$net isDoNotTouch] [$inst isDoNotTouch] [$inst getPlacementStatus]]
    }
    return [llength $over]
}

# The smallest size of the driver's cell whose limit less MARGIN carries the
# load; where there is none, a buffer at the driver takes the load. Returns
# the number of drivers mended.
proc eco_cap_repair {margin} {
    set limits [eco_cap_limits]
    set dont_use $::env(DONT_USE_CELLS)
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mended 0
    foreach item [eco_cap_scan $limits $margin] {
        lassign $item iterm load limit
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set choice ""
        if {[regexp {^(.*)_(\d+)$} $master - base -]} {
            set sizes {}
            foreach {cell pins} $limits {
                if {[regexp "^[string map {. \\.} $base]_\\d+\$" $cell] && [dict exists $pins $pin]
                    && [lsearch -glob $dont_use $cell] < 0 && [$db findMaster $cell] ne "NULL"} {
                    lappend sizes [list $cell [dict get $pins $pin]]
                }
            }
            foreach size [lsort -real -index 1 $sizes] {
                lassign $size cell cell_limit
                if {$cell_limit * (1.0 - $margin) >= $load} {
                    set choice $cell
                    break
                }
            }
        }
        if {$choice ne ""} {
            replace_cell [$inst getName] $choice
            puts [format "Capacitance: %s (%s, %.1f fF, limit %.1f fF) resized to %s" \
                      [$inst getName] $master [expr {$load * 1000}] [expr {$limit * 1000}] $choice]
        } else {
            set location [$inst getLocation]
            set name eco_cap_$::env(FLOW_VARIANT)_$mended
            insert_buffer -net [get_nets [[$iterm getNet] getName]] -buffer_cell sg13g2_buf_4 \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name $name -net_name ${name}_net
            puts [format "Capacitance: %s (%s, %.1f fF, limit %.1f fF) has no larger size; buffer %s added" \
                      [$inst getName] $master [expr {$load * 1000}] [expr {$limit * 1000}] $name]
        }
        incr mended
    }
    sta::delays_invalid
    puts "Capacitance repair at a margin of [expr {$margin * 100}]%: $mended drivers"
    return $mended
}

# ----------------------------------------------------------------------------
# Bank outputs
# ----------------------------------------------------------------------------
# A bank output over the limit less MARGIN (a fraction) gets a buffer just
# outside the bank's edge at the pin, which takes the net's loads. The limit
# is the bank's slow Liberty as the flow reads it, whose A_DOUT limit
# make_sram_views.sh sets to the constraints' 0.064 pF. In run signoff-14
# bank 1 of the correlation store drove 66.0 fF from A_DOUT[45] after both
# ECO passes, which repair_design left. The bank's own delay grows with its
# load, so the buffer costs its read path little; this runs ahead of the
# timing repair, which sees it. Returns the number of outputs buffered.
proc eco_bank_output_repair {margin cell} {
    set limits [eco_cap_read_limits $::env(SRAM)]
    set scene [sta::find_scene slow]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mended 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne $::env(SRAM)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            # A bus's limit stands on the bus group
            set group [regsub {\[\d+\]$} $pin ""]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]
                || ![dict exists $limits $master $group]} {
                continue
            }
            set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e12}]
            set limit [dict get $limits $master $group]
            if {$load <= $limit * (1.0 - $margin)} {
                continue
            }
            lassign [clock_outside_pin $iterm 4] x y
            # insert_buffer appends a number to both names
            set name eco_bankout_$::env(FLOW_VARIANT)_
            set buffer_net ${name}net
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name $buffer_net
            set buffer ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] ne $inst} {
                    set buffer [$other getInst]
                }
            }
            foreach other [$buffer getITerms] {
                if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                    est::estimate_parasitic_net [sta::find_net [[$other getNet] getName]]
                }
            }
            puts [format "Bank output %s/%s drives %.1f fF, limit %.1f fF; buffer %s added" \
                      [$inst getName] $pin [expr {$load * 1000}] [expr {$limit * 1000}] [$buffer getName]]
            incr mended
        }
    }
    sta::delays_invalid
    puts "Bank outputs buffered at a margin of [expr {$margin * 100}]%: $mended"
    return $mended
}

# ----------------------------------------------------------------------------
# Bank inputs against their slew limits
# ----------------------------------------------------------------------------
# A bank's input limit (0.595 ns at the slow corner) is far below a standard
# cell's, and a long wire to the pin slows the edge well past the driver's
# own slew. repair_design finds such a pin on the extraction but judges the
# wire by its own model and leaves it: in run signoff-16 two data inputs
# stayed at 0.619 and 0.599 ns through three passes, behind a buf_1 driving
# 69 fF and a buf_4 driving 239 fF. Each bank input over its limit less
# MARGIN, at either corner, gets a buffer of its own beside the pin, which
# leaves the long wire to a cell input.

# Bank pin or bus -> max_transition in ns, from one corner's Liberty
proc eco_bank_slew_limits {variable} {
    set limits [dict create]
    foreach lib $::env($variable) {
        if {![string match *$::env(SRAM)* [file tail $lib]]} {
            continue
        }
        set handle [open $lib]
        set pin ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([A-Za-z_0-9]+)} $line - pin]} {
            } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $line - value]} {
                dict set limits $pin $value
            }
        }
        close $handle
    }
    if {[dict size $limits] == 0} {
        utl::error FLW 932 "eco_cap: no max_transition of $::env(SRAM) read from $::env($variable)"
    }
    return $limits
}

proc eco_bank_input_repair {margin cell} {
    set limits [dict create slow [eco_bank_slew_limits SLOW_LIB_FILES] fast [eco_bank_slew_limits FAST_LIB_FILES]]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mended 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set group [regsub {\[\d+\]$} $pin ""]
            set name "[$inst getName]/$pin"
            set over ""
            dict for {scene table} $limits {
                if {![dict exists $table $group]} {
                    continue
                }
                set limit [dict get $table $group]
                set slew [clock_pin_slew $name $scene]
                if {$slew > $limit * (1.0 - $margin)} {
                    append over [format " %s %.3f ns (limit %.3f)" $scene $slew $limit]
                }
            }
            if {$over eq ""} {
                continue
            }
            lassign [clock_outside_pin $iterm 4] x y
            set prefix eco_bankin_$::env(FLOW_VARIANT)_
            insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $name] -buffer_cell $cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $prefix -net_name ${prefix}net
            set buffer [clock_net_driver [$iterm getNet]]
            foreach other [[$buffer getInst] getITerms] {
                if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                    est::estimate_parasitic_net [sta::find_net [[$other getNet] getName]]
                }
            }
            puts "Bank input $name:$over; buffer [[$buffer getInst] getName] added"
            incr mended
        }
    }
    sta::delays_invalid
    puts "Bank inputs buffered at a margin of [expr {$margin * 100}]%: $mended"
    return $mended
}
