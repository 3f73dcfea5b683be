# ============================================================================
# spare_layout.tcl : spare cluster contents and cell places
# ============================================================================
# Read by the floorplan (spares.tcl), the site generator and the spare list,
# so that all three agree on every cell and place.

namespace eval spare {}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Rows from the bottom, each a list of master and count. Each row ends with
# the tie cells of its own inputs.
set spare::rows {
    {sg13g2_sdfrbpq_1 2}
    {sg13g2_slgcp_1 1 sg13g2_mux2_1 2 sg13g2_xor2_1 2 sg13g2_buf_4 2}
    {sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_2 4 sg13g2_o21ai_1 2}
}
set spare::width_sites 80
set spare::tie_fanout  8
set spare::flop        sg13g2_sdfrbpq_1
set spare::prefix      spare_

# Clusters keep this far from the die's outer edges and the notch, so that
# a core inset of one row and one site still leaves every cluster on rows
set spare::edge_margin_um 5.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The flop's clock goes to clk, because a flop with its clock tied low is an
# unclocked register to check_setup. The clock gate's CLK is tied low: an
# unclocked gate is no register there, and the tree stays as it is.
proc spare::role {master pin} {
    if {$pin eq "RESET_B"} {
        return high
    }
    if {$pin eq "CLK" && $master eq $spare::flop} {
        return clock
    }
    return low
}

proc spare::kind {master} {
    regsub {_\d+$} [regsub {^sg13g2_} $master {}] {}
}

proc spare::inputs {master_name} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

proc spare::outputs {master_name} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "OUTPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Rows by query
# ----------------------------------------------------------------------------
# The row that holds the point, or NULL
proc spare::row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Cluster plan
# ----------------------------------------------------------------------------
# Cells of one cluster whose lower-left corner is near X Y (dbu), snapped to
# the row and site that hold that point. Returns a dict:
#   cells  {name master x y orient} each, x y of the lower-left corner
#   ties   {tie-name master {instance pin}...} each
#   clock  {instance pin} each
# An error names the cluster when a row is missing.
proc spare::plan {cluster x y} {
    set db  [ord::get_db]
    set um  [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set row [spare::row_at $x $y]
    if {$row eq "NULL"} {
        return -code error [format "cluster %s: no row at (%.2f, %.2f) um" $cluster [expr {$x / $um}] [expr {$y / $um}]]
    }
    set site_width [[$row getSite] getWidth]
    set height     [[$row getSite] getHeight]
    lassign [$row getOrigin] row_x row_y
    set x0 [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    set y0 $row_y
    set limit [expr {$x0 + $spare::width_sites * $site_width}]

    set cells {}
    set ties  {}
    set clock {}
    set index [dict create]
    set level 0
    foreach contents $spare::rows {
        set y [expr {$y0 + $level * $height}]
        set row [spare::row_at $x0 $y]
        if {$row eq "NULL" || [[$row getBBox] yMin] != $y} {
            return -code error [format "cluster %s: no row at (%.2f, %.2f) um" $cluster [expr {$x0 / $um}] [expr {$y / $um}]]
        }
        set orient [$row getOrient]
        set at $x0
        set low {}
        set high {}
        foreach {master count} $contents {
            set kind [spare::kind $master]
            for {set n 0} {$n < $count} {incr n} {
                dict incr index $kind
                set name "$spare::prefix${cluster}_${kind}_[expr {[dict get $index $kind] - 1}]"
                lappend cells [list $name $master $at $y $orient]
                incr at [[$db findMaster $master] getWidth]
                foreach pin [spare::inputs $master] {
                    switch [spare::role $master $pin] {
                        low   { lappend low  [list $name $pin] }
                        high  { lappend high [list $name $pin] }
                        clock { lappend clock [list $name $pin] }
                    }
                }
            }
        }

        # Tie cells for this row's inputs, each for at most tie_fanout pins
        foreach {master pins} [list sg13g2_tielo $low sg13g2_tiehi $high] {
            set kind [spare::kind $master]
            for {set first 0} {$first < [llength $pins]} {incr first $spare::tie_fanout} {
                dict incr index $kind
                set name "$spare::prefix${cluster}_${kind}_[expr {[dict get $index $kind] - 1}]"
                lappend cells [list $name $master $at $y $orient]
                lappend ties [list $name $master {*}[lrange $pins $first [expr {$first + $spare::tie_fanout - 1}]]]
                incr at [[$db findMaster $master] getWidth]
            }
        }
        if {$at > $limit} {
            return -code error "cluster $cluster: row $level is [expr {($at - $x0) / $site_width}] sites, over $spare::width_sites"
        }
        incr level
    }
    return [dict create cells $cells ties $ties clock $clock]
}

# Width and height of a cluster in um, and the cell area of one cluster in um2
proc spare::footprint {} {
    set db [ord::get_db]
    set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / $um}]
    set height     [expr {[$site getHeight] / $um}]
    set area 0.0
    foreach contents $spare::rows {
        set low 0
        set high 0
        foreach {master count} $contents {
            set cell [$db findMaster $master]
            set area [expr {$area + $count * [$cell getWidth] * [$cell getHeight] / ($um * $um)}]
            foreach pin [spare::inputs $master] {
                switch [spare::role $master $pin] {
                    low  { incr low $count }
                    high { incr high $count }
                }
            }
        }
        foreach {master pins} [list sg13g2_tielo $low sg13g2_tiehi $high] {
            set cell [$db findMaster $master]
            set ties [expr {($pins + $spare::tie_fanout - 1) / $spare::tie_fanout}]
            set area [expr {$area + $ties * [$cell getWidth] * [$cell getHeight] / ($um * $um)}]
        }
    }
    return [list [expr {$spare::width_sites * $site_width}] [expr {[llength $spare::rows] * $height}] $area]
}

# ----------------------------------------------------------------------------
# Site table
# ----------------------------------------------------------------------------
# Returns {cluster unit x_um y_um} for every line that is not a comment
proc spare::read_sites {path} {
    set handle [open $path]
    set sites {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
            close $handle
            return -code error "$path: unreadable line '$line'"
        }
        lappend sites $line
    }
    close $handle
    if {![llength $sites]} {
        return -code error "$path: no sites"
    }
    return $sites
}
