# ============================================================================
# grodno_pimc.toml : sign-off configuration of the block
# ============================================================================

# The IR check is fed only where the chip's TopMetal2 straps cross the
# block's TopMetal1 straps; scripts/power_sources.tcl writes those points
include = ["signoff/grodno_pimc.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/grodno_pimc/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/grodno_pimc/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/grodno_pimc/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's Liberty gives the outputs a capacitance limit of 64 aF (a unit
# slip), which no load meets; the SDC holds them to 0.064 pF
[[timing.macro_pin]]
name   = ["*/A_DOUT*"]
reason = "the Liberty limit of 6.4e-14 pF on A_DOUT is below any load; the SDC sets 0.064 pF, the last load of the pin's delay tables"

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latch where the chain with the ring-domain flops passes to main-domain flops"

# ----------------------------------------------------------------------------
# Port budgets that the specification leaves to the implementation
# ----------------------------------------------------------------------------
# In shift mode the functional ports keep their functional budgets, because
# the tester drives them against the same 40 ns clocks.
[[timing.port]]
name      = "rx1_*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
driver    = "sg13g2_buf_2"
load_ff   = 15

[[timing.port]]
name      = "rx2_*"
modes     = ["shift"]
input_ns  = [0.0, 3.1]
driver    = "sg13g2_buf_2"
load_ff   = 15

[[timing.port]]
name      = "ref*"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 15

[[timing.port]]
name      = "out*"
modes     = ["shift"]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 15

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 15

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 15

# Scan ports in functional mode, clocks, resets and test controls: the same
# budget as the references and the same driver and load as every port
[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 15
