# ============================================================================
# spare_list.tcl : spare cell list and check against the site table
# ============================================================================
# Reads SPARE_DB, applies SPARE_CASE if given, and writes SPARE_LIST. Every
# fault is listed, and any fault fails the check.

source $::env(FLOW_DIR)/flow/spare_layout.tcl
read_db $::env(SPARE_DB)
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
    puts "Case: $::env(SPARE_CASE)"
    source $::env(SPARE_CASE)
}

set block [ord::get_db_block]
set um    [expr {double([$block getDbUnitsPerMicron])}]

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

if {[catch {spare::read_sites $::env(FLOW_DIR)/flow/spare_sites.txt} sites]} {
    puts "FAIL $sites"
    puts "Spare check: FAIL, no site table"
    exit 1
}

# ----------------------------------------------------------------------------
# Every planned cell in its place
# ----------------------------------------------------------------------------
# Each cell of a cluster is where the floorplan put it: the same plan on the
# database's own rows gives its master, corner and orientation. It must be
# FIRM, and its outputs must drive nothing.
set planned [dict create]
set lines {}
foreach site $sites {
    lassign $site cluster unit x y
    if {[catch {spare::plan $cluster [expr {round($x * $um)}] [expr {round($y * $um)}]} plan]} {
        fault $plan
        continue
    }
    foreach cell [dict get $plan cells] {
        lassign $cell name master_name cell_x cell_y orient
        dict set planned $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "$name ($master_name, cluster $cluster) is missing"
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne $master_name} {
            fault "$name is a $master, not a $master_name"
        }
        set box [$inst getBBox]
        if {[$box xMin] != $cell_x || [$box yMin] != $cell_y} {
            fault [format "%s is moved to (%.2f, %.2f) from (%.2f, %.2f) um" $name \
                [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {$cell_x / $um}] [expr {$cell_y / $um}]]
        }
        if {[$inst getOrient] ne $orient} {
            fault "$name is placed [$inst getOrient], not $orient"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fault "$name is [$inst getPlacementStatus], not FIRM"
        }
        if {![string match sg13g2_tie* $master_name]} {
            foreach pin [spare::outputs $master_name] {
                set iterm [$inst findITerm $pin]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    fault "$name/$pin drives net [$net getName]"
                }
            }
        }
        lappend lines [format "%-28s %-18s %9.2f %9.2f  %-6s %s" $name $master \
            [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [$inst getOrient] $unit]
    }
}

# ----------------------------------------------------------------------------
# No spare outside the table
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[string match $spare::prefix* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
        fault "[$inst getName] is in no cluster of the site table"
    }
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------
set handle [open $::env(SPARE_LIST) w]
puts $handle "# Spare cells of [$block getName] in [file tail $::env(SPARE_DB)], lower-left corners in um"
puts $handle [format "# %-26s %-18s %9s %9s  %-6s %s" instance cell x_um y_um orient unit]
foreach line $lines {
    puts $handle $line
}
close $handle

if {[llength $faults]} {
    puts "Spare check: FAIL, [llength $faults] faults"
    exit 1
}
puts "Spare check: PASS, [llength $lines] cells in [llength $sites] clusters listed in $::env(SPARE_LIST)"
