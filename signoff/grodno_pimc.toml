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
# Committed views
# ----------------------------------------------------------------------------
# make views writes the pin order of the final block; make pin-order copies a
# deliberate change into the repository
[[rebuilt]]
committed = "views/grodno_pimc_pins.txt"
built     = "build/flow/views_out/grodno_pimc_pins.txt"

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
# Layout decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as a release of over 10,000 cells leaves
# them out: with them, two of their six decks ran single-threaded for more
# than 2 h 30 min on this block in run signoff-02 and had not ended. The main
# front-end and back-end rules run.
[decks]
extra_rules = false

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
reason = "the lockup latch where the chain with the ring-domain flops passes from main-domain to ring-domain flops"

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The register ring's access crosses by a four-phase handshake: the request
# and acknowledge levels pass through two-flop synchronizers, and the data
# bundles stay constant while the level that qualifies them is in flight.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.acknowledge", "u_ring_cdc.request_level"]
reason = "handshake levels of the ring access, two flops in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_cdc.u_ring_reset_main.stage1", "u_ring_cdc.u_ring_reset_main.stage2", "u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_main_reset.stage1", "u_main_reset.stage2", "u_ring_cdc.u_main_reset_ring.stage1", "u_ring_cdc.u_main_reset_ring.stage2"]
reason = "main reset, asserted asynchronously and released through a two-flop synchronizer; in test mode the bypass passes the pin on to the ring half's synchronizer as well"

[[crossing]]
scheme = "reset"
from   = ["u_main_reset.stage2"]
to     = ["u_ring_cdc.u_main_reset_ring.stage1", "u_ring_cdc.u_main_reset_ring.stage2"]
reason = "the main domain's synchronized reset, asserted asynchronously into the ring half and released through a two-flop synchronizer there, so the ring half answers 0xE0 until the main domain has left its reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.held_status", "u_ring_cdc.held_read_data"]
to     = ["u_ring_cdc.response_status", "u_ring_cdc.response_read_data"]
reason = "answer held in the main domain until the acknowledge is seen; the ring domain loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write_data", "u_ring_node.request_write", "u_ring_node.request_address"]
to     = ["u_ring_cdc.access_write_data", "u_ring_cdc.access_write", "u_ring_cdc.access_address"]
reason = "request bundle held in the ring domain while the request level is high; the main domain loads it on the synchronized request"

[[crossing]]
scheme = "other"
from   = ["u_ring_node.stage_taken"]
to     = ["scan_out"]
reason = "chain 6 ends on a ring-domain flop; scan_out is used only in shift mode, where both clocks come from the tester's one shift clock"
