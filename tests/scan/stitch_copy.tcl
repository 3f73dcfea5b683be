# ============================================================================
# stitch_copy.tcl : scan stitching on a copy of the placed block
# ============================================================================
# Loads the database as the clock tree stage does, sources the stitching
# hook, and writes the stitched database and netlist into SCAN_BUILD.

foreach name {PLACED_DB PLACED_SDC SCAN_BUILD PLATFORM_DIR SRAM_VIEWS FLOW_DIR SCAN_CHAINS} {
    if {![info exists ::env($name)]} {
        puts "stitch_copy.tcl: $name is not set"
        exit 1
    }
}
set ::env(REPORTS_DIR) $::env(SCAN_BUILD)

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set start [clock seconds]
source $::env(FLOW_DIR)/flow/scan_stitch.tcl
puts "Stitching took [expr {[clock seconds] - $start}] s"

write_db $::env(SCAN_BUILD)/4_scan.odb
write_verilog $::env(SCAN_BUILD)/4_scan.v
