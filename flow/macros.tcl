# ============================================================================
# macros.tcl : SRAM bank placement
# ============================================================================
# Banks are strips flush with the die edges. Each pair faces across a logic
# region with its pins toward it: MX puts the pins on the top edge, R0 on the
# bottom edge.

set block [ord::get_db_block]
set die   [$block getDieArea]
set um    [$block getDbUnitsPerMicron]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

set die_width  [$die xMax]
set die_height [$die yMax]
set notch_y    [expr {$die_height / 2}]

# ----------------------------------------------------------------------------
# Banks by query
# ----------------------------------------------------------------------------
set sram $::env(SRAM)

# The master's name is read once, since a read of ::env is slow under the
# flow's make and the loop visits every instance
proc banks_under {hierarchy} {
    set sram $::env(SRAM)
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram} {
            continue
        }
        if {[regexp "\\m${hierarchy}\\M" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set history1 [banks_under u_history1]
set history2 [banks_under u_history2]
set corr     [banks_under u_corr_store]

foreach {group banks count} [list u_history1 $history1 2 u_history2 $history2 2 u_corr_store $corr 4] {
    if {[llength $banks] != $count} {
        utl::error FLW 920 "Expected $count $sram banks under $group, found [llength $banks]: $banks"
    }
}

set master [[ord::get_db] findMaster $sram]
set bank_width  [$master getWidth]
set bank_height [$master getHeight]

# ----------------------------------------------------------------------------
# West column
# ----------------------------------------------------------------------------
# Six banks from south to north in three face-to-face pairs: history band 1,
# correlation-store banks 0 and 1, banks 2 and 3. Back-to-back banks abut, so
# the column height less six banks is shared by three regions.
set region [expr {($die_height - 6 * $bank_height) / 3}]
set region [expr {$region - $region % $grid}]
if {$region < $::env(REGION_MIN_HEIGHT) * $um} {
    utl::error FLW 921 "West-column regions of [expr {double($region) / $um}] um are under $::env(REGION_MIN_HEIGHT) um"
}

set column {}
set y 0
foreach pair [list [lrange $history1 0 1] [lrange $corr 0 1] [lrange $corr 2 3]] {
    lassign $pair lower upper
    lappend column $lower MX $y
    set y [expr {$y + $bank_height + $region}]
    lappend column $upper R0 $y
    set y [expr {$y + $bank_height}]
}

# The top bank goes flush with the north edge and takes the rounding
lset column end [expr {$die_height - $bank_height}]

# The banks are set by their lower-left corner through the database, since the
# top bank overhangs the last row and the macro placer keeps to the rows
proc place_bank {name orient x y} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

foreach {name orient y} $column {
    place_bank $name $orient 0 $y
}

# ----------------------------------------------------------------------------
# History band 2 pair
# ----------------------------------------------------------------------------
# East end of the south arm: one bank in the south-east corner, one flush
# under the notch's south-facing edge.
set east_x [expr {$die_width - $bank_width}]
lassign $history2 lower upper
place_bank $lower MX $east_x 0
place_bank $upper R0 $east_x [expr {$notch_y - $bank_height}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
foreach name [concat $history1 $corr $history2] {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts [format "%-52s %-3s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $um}] [expr {double([$box yMin]) / $um}] \
        [expr {double([$box xMax]) / $um}] [expr {double([$box yMax]) / $um}]]
}
puts [format "West-column regions %.2f um, band-2 region %.2f um" \
    [expr {double($region) / $um}] [expr {double($notch_y - 2 * $bank_height) / $um}]]
