# ============================================================================
# spare_moved.tcl : spare cells moved, used and removed
# ============================================================================
# One spare gate is moved by two sites, one inverter's output is wired to
# another spare's input, and one XOR is removed. The spare check must report
# exactly these three faults.

set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]

foreach name {spare_c01_nand2_0 spare_c02_inv_0 spare_c02_nor2_0 spare_c03_xor2_1} {
    if {[$block findInst $name] eq "NULL"} {
        error "no spare $name"
    }
    [$block findInst $name] setDoNotTouch 0
}

# Moved, and FIRM again, since a FIRM cell cannot be moved (ODB-0359)
set moved [$block findInst spare_c01_nand2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + round(0.96 * $um)}] $y
$moved setPlacementStatus FIRM

# Used: the inverter drives the NOR's input in place of its tie cell
set input [[$block findInst spare_c02_nor2_0] findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
set used [odb::dbNet_create $block spare_case_used]
[[$block findInst spare_c02_inv_0] findITerm Y] connect $used
$input connect $used

# Removed
set removed [$block findInst spare_c03_xor2_1]
foreach iterm [$removed getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
}
odb::dbInst_destroy $removed
