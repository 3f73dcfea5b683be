# ============================================================================
# write_netlist.tcl : netlist of a stitched database, bad case optional
# ============================================================================
# Reads SCAN_DB, applies SCAN_CASE if given and writes SCAN_NETLIST.

read_db $::env(SCAN_DB)
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    puts "Case: $::env(SCAN_CASE)"
    source $::env(SCAN_CASE)
}
write_verilog $::env(SCAN_NETLIST)
