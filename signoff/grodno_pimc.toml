# ============================================================================
# grodno_pimc.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/grodno_pimc.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/ihp-sg13g2/grodno_pimc/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/grodno_pimc/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/grodno_pimc/base/6_final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_in and scan_out stand in the RTL unconnected"
