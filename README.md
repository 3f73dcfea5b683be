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

![Placed block](runs/place_base.png)

The picture shows the placed block of run `place-05`: the L outline with the
north-east notch left to the band-2 channelizer, the six banks of the west
column, the band-2 history pair at the east end of the south arm, and the
standard cells (green).

## Status

The block is not signed off. RTL, testbench, constraints and the flow from
synthesis to GDS exist. The first pass, run `route-01`, went through the
clock tree, global routing and 64 iterations of detailed routing, but its
routed database was not written before this step ended: the antenna repair
after detailed routing was routing again. No GDS, hand-off views or whole
sign-off run exist yet. The table gives each target of the specification
against the latest measured figure and the run that made it. Known misses
stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow-corner setup, placed | WNS >= -0.43 ns (5% of 8.68 ns) | WNS -0.031 ns after setup repair, -0.870 ns before | `place-05` |
| Clock, slow-corner setup | WNS >= 0 | WNS -0.752 ns, 16 endpoints (flow timing at global route, before extraction) | `route-01` |
| Hold, fast corner | >= 0 | WNS +0.030 ns (flow timing at global route) | `route-01` |
| Receive latency | <= 4 cycles | 3 cycles | bench on RTL, every run |
| Reference latency beyond 15 D | <= 25 cycles | 18 cycles | bench `impulse` on RTL |
| Output rate per path | >= 7.675 Msps | 7.6805 Msps | bench `workload` on RTL |
| Outputs bit-exact to the model | every run | 11 of 11 runs pass | bench on RTL, commit d19996c |
| Coverage | 90% of lines and branches | passes | signoff coverage, commit 9ecf7e5 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | signoff mutants, commit d19996c |
| Utilization over the L | 52% | 50.81% placed (53.11% with the 8% tree allowance); 54.17% after the tree | `place-05`, `route-01` |
| Cells | about 31,000 estimated | about 104,000 placed instances, 11,770 flops | `place-05` |
| Global-route overflow | 0 | 0 | `route-01` |
| Scan | 8 chains, lockup latch, no chain ending on a first stage | 1471 or 1472 flops a chain, one latch; shift simulation passes | `route-01` tree database |
| Static IR drop | <= 3% per rail | not run | |
| DRC, LVS | clean | not run; the router left 1 Metal2 short at a south-edge pin | `route-01` |
| Withdrawn macro in netlist or GDS | none | none in the netlist; no GDS yet | `make check-withdrawn` |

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
changed: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` and
`final` (database and GDS), then `make views` for the hand-off views
(abstract, Liberty and SPEF by corner, SDC by mode, netlists and pin order).
`make eco` repairs timing on the routed database with the parasitics of the
last sign-off run, as the variant `eco`. `make signoff` builds the block to
GDS and its views, runs the sign-off command on it (`-j` at the pinned thread
count) and then the project's own checks:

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
