# ============================================================================
# checks.tcl : flow gates on constraints, banks, notch and supplies
# ============================================================================
# Each check stops the flow with an error, so that a failing stage leaves no
# database for the next one.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# check_setup covers unconstrained endpoints, ports without delays, registers
# without a clock or with several, loops and generated clocks
proc check_constrained {stage} {
    if {![check_setup -verbose]} {
        utl::error FLW 910 "Unconstrained timing after $stage (check_setup above)"
    }
    puts "check_setup after $stage: clean"
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Every bank placed, R0 or MX, inside the die, on the manufacturing grid,
# clear of the notch and of every other bank
proc check_macros {stage} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set notch_x [expr {[$die xMax] / 2}]
    set notch_y [expr {[$die yMax] / 2}]

    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name is rotated ([$inst getOrient])"
        }
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {$x1 > $notch_x && $y1 > $notch_y} {
            lappend faults "$name reaches into the notch"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }

    foreach fault $faults {
        puts "Illegal bank placement: $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 930 "[llength $faults] illegal bank placements after $stage"
    }
    puts "Bank placement after $stage: [expr {[llength $boxes] / 5}] banks legal"
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# No instance, pin, row or supply shape may reach into the notch
proc check_notch {stage} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set notch_x [expr {[$die xMax] / 2}]
    set notch_y [expr {[$die yMax] / 2}]

    set faults {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
            lappend faults "instance [$inst getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] eq "NONE"} {
                continue
            }
            foreach box [$bpin getBoxes] {
                if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                    lappend faults "pin [$bterm getName]"
                    break
                }
            }
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
            lappend faults "row [$row getName]"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] > $notch_x && [$sbox yMax] > $notch_y} {
                    lappend faults "[$net getName] shape on [[$sbox getTechLayer] getName]"
                }
            }
        }
    }

    foreach fault [lrange $faults 0 19] {
        puts "In the notch: $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 970 "[llength $faults] objects in the notch after $stage"
    }
    puts "Notch after $stage: empty"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin on its net, and every instance and shape joined to the
# grid. Before placement the grid check leaves the unplaced cells out.
proc check_supplies {stage args} {
    global_connect

    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins]} {
        utl::error FLW 960 "[llength $open_pins] supply pins on no net after $stage: [lrange $open_pins 0 9]"
    }

    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "Supplies after $stage: connected"
}
