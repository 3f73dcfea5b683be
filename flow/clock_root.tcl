# ============================================================================
# clock_root.tcl : clock root buffer at the clock port
# ============================================================================

# ----------------------------------------------------------------------------
# Root buffer at the port
# ----------------------------------------------------------------------------
# The tree builder places its root buffer near the middle of the die and
# leaves the wire from the port to it unbuffered, so the port's driving cell
# (sg13g2_buf_2 in the SDC) drives about 1 mm of wire. On the extraction of
# release 1.0 the port and the root took 0.98 ns of the insertion delay, and
# the root's input slew was 0.76 ns (run clock-10). A tree buffer placed at
# the port drives that wire instead. Returns the buffer.
proc clock_port_root {port_name master_name} {
    set block  [ord::get_db_block]
    set port   [$block findBTerm $port_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 992 "No clock port $port_name for the root buffer"
    }
    if {$master eq "NULL"} {
        utl::error FLW 993 "No cell $master_name for the clock port's root buffer"
    }
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        utl::error FLW 994 "Clock port $port_name drives nothing"
    }

    set trunk [odb::dbNet_create $block "clknet_port_$port_name"]
    $trunk setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $trunk
    }
    set buffer [odb::dbInst_create $block $master "clkport_$port_name"]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            [$buffer findITerm [$mterm getName]] connect $net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            [$buffer findITerm [$mterm getName]] connect $trunk
        }
    }

    # Beside the port's pin, inside the core; the legalizer moves it onto a row
    set pin  [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    lappend ::clock_edit_nets [$net getName] [$trunk getName]

    set units [$block getDbUnitsPerMicron]
    puts [format "Clock port %s: root buffer %s at (%.1f, %.1f) um drives the %d pins of the port's net" \
        $port_name [$buffer getName] [expr {double($x) / $units}] [expr {double($y) / $units}] [llength $loads]]
    return $buffer
}
