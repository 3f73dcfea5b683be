# Grodno-PIMC

Grodno-PIMC is the cross-band PIM and isolation canceller of a two-band FDD
repeater chip. It takes the receive stream and the transmit reference of each
band's downlink and uplink (eight 32-bit AXI4-Stream inputs at 7.68 Msps),
delays the references through history memory, builds third- and fifth-order
intermodulation products of the two downlink references, and subtracts the
estimates of six FIR cancellers (four isolation, two PIM) from the four
receive streams. A sliding-window RLS engine adapts one canceller at a time,
and a register-ring node gives the chip's control ring access to the
registers. It is one flat block, `grodno_pimc`, on IHP SG13G2 at 115.2 MHz,
with eight `RM_IHPSG13_1P_512x64_c2_bm_bist` banks.

![Routed block](runs/signoff-03.png)

The picture shows the routed block of run `signoff-03` (the flow's final
report, scaled down): the L outline with the north-east notch left to the
band-2 channelizer, the six banks of the west column, the band-2 history pair
at the east end of the south arm, and the routing over the standard cells.

## Status

The block is not signed off. RTL is frozen at commit 9ecf7e5, and the outline
is fixed at 3369.60 x 2245.32 um, which gives 52% over the L after the clock
tree (the freeze record in `runs/` derives it). From RTL freeze on, an RTL
change cites a run report, a review finding or a failing test, and coverage
runs in CI.

Run `signoff-03` built the block with `make signoff` from a clean checkout
(commit 80e34e6) to GDS and hand-off views in one go, and the sign-off
command judged it in both modes at every corner; six of its checks (DRC,
LVS, IR, routing, rtl, mutants) were run again on the same database when the
session that ran it ended before they reported. Every check but slack,
electrical and clocks passed. The timing ECO then ran twice on it: `eco-03`,
then `eco-04t` (timing only) and `eco-04` (timing and the clock tree's
mends), each judged by a whole sign-off run (`signoff-04t`, `signoff-04`).
`make closure` now runs the extraction and both passes after the flow, and
`make signoff` judges the second pass. `signoff-04t` passed 26 checks, with
setup at -0.213 ns on 9 endpoints, hold at -0.004 ns on one, and the clock
misses of `signoff-03` unchanged. The clock mends in `eco-04` cleared every
clock miss but put a clock gate's output under two copies of its branch's
root buffer, which cost hold 0.65 ns behind that gate; the flow no longer
makes such copies (commit 32f58df). A third, timing-only pass on `eco-04`
(`eco-05`) brought hold back to -0.061 ns (slow, 1 endpoint) and -0.047 ns
(fast, 5 endpoints) and setup to -0.201 ns on 5 endpoints, with every clock
check passing and no electrical miss; its other checks were not run. A
fourth pass (`eco-06`) buffers weak drivers on long nets before the repair:
setup passed at +0.041 ns, and hold missed by 0.059 ns at the fast corner
(28 endpoints behind clock copies that the pass had chained onto earlier
ones); only slack, clocks and electrical were run on it. Since then only the
first ECO pass mends the clock tree. A whole `make signoff` of the current
flow, from a clean checkout, has not yet reported. The table gives each
target of the specification against the latest measured figure and the run
that made it.
Known misses stand in `signoff/pending`; the record of the main figures
(`runs/signoff.csv`) is not yet written, so the command's `record` check
fails.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow-corner setup | WNS >= 0 | -0.213 ns, 9 endpoints (0.837 ns in all); -0.222 ns, 8 endpoints, with the clock mends; -0.201 ns, 5 endpoints, after a third pass | `signoff-04t`, `signoff-04`, `signoff-05` |
| Hold, every corner | >= 0 | -0.004 ns (fast, 1 endpoint, a history bank's A_MEN); -0.654 ns slow, -0.276 ns fast (43 and 79 endpoints, behind one lane-2 clock gate) with the clock mends; -0.061 ns slow, -0.047 ns fast (1 and 5 endpoints) after a third pass; -0.059 ns fast (28 endpoints) after a fourth; both modes | `signoff-04t`, `signoff-04`, `signoff-05`, `signoff-06` |
| Slew, capacitance, fanout | Liberty's limits, the SDC's 64 fF at bank outputs, fanout 8 | no miss; the nearest is a bank's A_DOUT[44] at 59.9 fF | `signoff-04t`, `signoff-04` |
| Clock slew at registers | <= 150 ps at typical | no pin over with the clock mends; 366.5 ps on 14 pins without them | `signoff-04`, `signoff-04t` |
| Skew at port registers | <= 0.5 ns | within the limit with the clock mends; 0.787 ns on 1 of 410 without them | `signoff-04`, `signoff-04t` |
| Clock-domain crossings | every crossing listed | 8 of 8 | `signoff-04`, `signoff-04t` |
| Static IR drop | <= 3% per rail | 0.080% VSS, 0.074% VDD, fed at the chip's TopMetal2 crossings (499 and 514 points) | `signoff-04t` |
| DRC | clean | 0 markers on the 590 rules of the kit's main deck; the kit's extra rules are left out, as a release of over 10,000 cells leaves them out, and density is not run (no metal fill) | `signoff-04t`, `signoff-03` |
| LVS | clean | clean (10 of 10): 806,854 instances, 110,072 nets, 438 ports | `signoff-04t` |
| Antennas | none | none | `signoff-04`, `signoff-04t` |
| Equivalence | final netlist to synthesis and RTL | 6 of 6 to synthesis; to RTL 7 of 7 (11 of 38,221 compare points by 64 random runs of 20,000 cycles), also on the ECO netlist of `signoff-04t`; 5 of 6 on the ECO netlist of `signoff-02` (cause not found) | `signoff-04t`, `signoff-03` |
| Gate-level simulation | random and all-ones starts | 22 of 22 runs pass | `signoff-04`, `signoff-04t` |
| Receive latency | <= 4 cycles | 3 cycles | bench on RTL, every run |
| Reference latency beyond 15 D | <= 25 cycles | 18 cycles | bench `impulse` on RTL |
| Output rate per path | >= 7.675 Msps | 7.6805 Msps | bench `workload` on RTL |
| Outputs bit-exact to the model | every run | 15 of 15 bench items pass | `signoff-04`, `signoff-04t` |
| Coverage | 90% of lines and branches | passes (3 of 3) | `signoff-04`, `signoff-04t` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff-04t` |
| Utilization over the L | 52% | 52.43% on `eco-04`'s final database (1.774 mm2 of cells; `make check-layout`) | `eco-04` |
| Cells | about 31,000 estimated | 109,982 instances, 11,771 register clock pins | `eco-04` |
| Global-route overflow | 0 | 0 | `signoff-03` |
| Router DRC markers | 0 | 0 after the ECO's routing | `eco-04`, `eco-04t` |
| Scan | 8 chains, lockup latch, no chain ending on a first stage | 1471 or 1472 flops a chain, one lockup latch; the chain check and the shift simulation through every chain pass on the final database and netlist, and fail on their bad inputs (`make check-scan`, run by hand) | `eco-04` |
| Withdrawn macro in netlist or GDS | none | none (`make check-withdrawn` and `make views`, by hand) | `eco-04` |

## Tools

The project needs the tools that the machine image provides: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK as installed (`$PDK_ROOT`), and
`signoff`, the sign-off command that judges the block. `.ci/run` installs the
ordinary Debian packages that the scripts call.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/grodno_pimc.toml --only lock,design,bench,coverage,mutants`
beside synthesis and placement on eight threads, then checks the placed design
against the floorplan and scan targets (`make check-floorplan`), checks that
the withdrawn macro is absent (`make check-withdrawn`, also on its bad input),
runs the four-state simulation (`make check-fourstate`), and runs
`signoff run --early` on the placed database.

The flow runs by stage, each stage again only when the content of its inputs
changed (paths count from the checkout's root): `make synth`, `floorplan`,
`place`, `cts`, `grt`, `route` and `final` (database and GDS). `make closure`
then runs the timing ECO twice on the routed block: `make extract-base` runs
`signoff run --only parasitics` on the base variant in `build/extract/base`,
`make eco` repairs against that extraction as the variant `eco`, and the
same again from `eco` gives `eco2`, the block that is signed off and handed
off. The flow's tree step mends the clock tree (a buffer at a clock gate far
from its branch, tree nets over 400 um split), and the first ECO pass
applies the same mends to the routed tree (`ECO_CLOCK_EDITS=1`); the second
pass repairs timing only. Each pass also buffers weak drivers on long nets
of near-critical paths before the repair. `make views` writes the hand-off views of
`eco2` (abstract, Liberty and SPEF by corner, SDC by mode, netlists and pin
order). `make layer-rc` fits the flow's per-layer wire parasitics
(`flow/layer_rc.tcl`) to the base variant's extraction; the file is
committed and names the run it comes from. `make signoff` builds the block
to GDS, closes it and writes its views, runs the sign-off command on `eco2`
(`-j` at the pinned thread count; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`) and then the project's own checks:

| Target | What it checks |
|---|---|
| `check-withdrawn` | no withdrawn 1024x64 macro in the netlist or the GDS |
| `check-fourstate` | Icarus four-state simulation: no output unknown after reset |
| `check-layout` | floorplan rules on the final database, utilization over the L, nothing in the notch in the GDS |
| `check-scan` | eight chains by their rules, and a shift simulation through every chain of the stitched netlist |
| `clock-report` | insertion delay and skew of each clock at the registers and the banks |

Each own check is also run on a bad input and must fail on it. The thread
count is `NUM_CORES` (8), so that runs repeat exactly. Build products go to
`build/`, which should be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl by stage |
| `scripts/` | memory-list script, SRAM views, generators, own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/` | own checks and their bad inputs |
