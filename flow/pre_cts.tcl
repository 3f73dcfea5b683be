# ============================================================================
# pre_cts.tcl : notch margin and scan chains before the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------
# The placement's trees lose their dont_touch here: the tree step's
# repair_timing stopped on it (ODB-0373, a pin connected to a tree net), and
# the later repairs only touch a tree where a path needs it.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fanout_tree_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        incr released
    }
}
puts "Fanout tree buffers released from dont_touch: $released"

# ----------------------------------------------------------------------------
# Notch margin
# ----------------------------------------------------------------------------
# The kit's cells draw NWell 0.24 um and pSD 0.07 um past their outline, so a
# cell that abuts the notch's west edge draws into the notch. A one-site
# placement blockage along that edge moves such cells out when the tree's
# legalizer runs. The south edge already has a row's gap.
set block      [ord::get_db_block]
set die        [$block getDieArea]
set notch_x    [expr {[$die xMax] / 2}]
set notch_y    [expr {[$die yMax] / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

odb::dbBlockage_create $block [expr {$notch_x - $site_width}] $notch_y $notch_x [$die yMax]

set touching 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x - $site_width && [$box xMin] < $notch_x && [$box yMax] > $notch_y} {
        incr touching
    }
}
puts "Cells within one site of the notch's west edge, to be moved: $touching"

# ----------------------------------------------------------------------------
# Clock gates copied at a bank
# ----------------------------------------------------------------------------
# A gate whose registers lie on both sides of a bank gets a copy for the far
# side (see clock_split.tcl), so that the tree builder reaches each side
# without the wire round the bank
source $::env(FLOW_DIR)/flow/clock_split.tcl
clock_gate_clone 4

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/flow/scan_stitch.tcl
