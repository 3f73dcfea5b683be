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

![Routed block](runs/signoff-07.png)

The picture shows the routed block of run `signoff-07` (the flow's final
report of the second ECO pass, scaled down): the L outline with the
north-east notch left to the band-2 channelizer, the six banks of the west column, the band-2 history pair
at the east end of the south arm, and the routing over the standard cells.

## Status

The block is not signed off. RTL is frozen at commit 9ecf7e5, and the outline
is fixed at 3369.60 x 2245.32 um, which gives 52% over the L after the clock
tree (the freeze record in `runs/` derives it). From RTL freeze on, an RTL
change cites a run report, a review finding or a failing test, and coverage
runs in CI.

Run `signoff-07` is the latest whole pass: `make signoff` from a clean
checkout (commit b1aebd3, 14 threads) through both ECO passes to GDS and
hand-off views, and the whole sign-off command on the second pass (`eco2`)
in both modes at every corner, with `--record`, which wrote
`runs/signoff.csv`, the figures that later runs are compared with. Hold,
the clock checks, IR, DRC, LVS, routing and every function check passed.
Antenna and electrical failed, and slack missed:

- slack: setup -0.396 ns on 2 endpoints (the register interface's weight
  read-back, through a chain of eight small placed buffers on the read
  select), and in shift mode recovery -0.161 ns on 86 endpoints from
  `rst_n` through the reset tree;
- electrical: one `sg13g2_buf_1` that the first ECO pass inserted drives
  367.1 fF (limit 300 fF);
- antenna: two nets over the cumulative Metal3 ratio of 200 (234.1 and
  213.9), left by the second pass's antenna rounds.

Since `signoff-07`, placement builds balanced buffer trees on the nets of
over 64 sinks (run `grt-08`: the reset select from 3.45 to 1.51 ns, the
snapshot selects from about 6.1 to 1.7-1.9 ns, `rst_n` from 5.58 to 3.40 ns
at global route), and the ECO pass estimates the nets it changes again on
their legal places and repairs against a 0.3 ns margin (run `eco-08`, one
pass on `signoff-07`'s base: setup -0.059 ns on 1 endpoint and hold -0.081
ns on 4 at sign-off, with recovery, electrical, antenna and clocks
passing). The closure stops after the first pass when sign-off's slack,
electrical, antenna and clock checks pass on it.

Run `signoff-08`, `make signoff` from a clean checkout of commit 38007a1 with
both changes, was stopped by hand 5 h 13 min in, during its first ECO pass,
because its closure could not end within the working session. Its base
routed to 0 markers with one antenna net left at a bank's write-data pin,
and the ECO's routing ended its twelve iterations at 32 markers. The sign-off
command did not run, so that run renewed neither the table nor
`signoff/pending`. Run `antenna-09` shows that the bank-pin antenna comes from a
Metal2 trunk between the two facing banks of a pair, which the antenna
rounds lay again unchanged.

The clock tree step has since changed (run `clock-09`, judged at global
route only): one root buffer for the register tree and the gate and bank
tree, every gated branch balanced to the registers' mean, and a buffer every
200 um. At global route the register spread fell from 0.80 to 0.44 ns at the
slow corner and from 0.32 to 0.20 ns at the fast corner, with setup +0.006
ns and hold +0.046 ns after the stage's repair. The specification now
derives a target of at most 2.8 ns insertion and 0.30 ns (slow) and 0.15 ns
(fast) register spread, which no routed run has yet been measured against.

Run `signoff-10` is the latest whole pass: `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit b2708d3 (the tree of
`clock-09`), 14 threads, 2 h 46 min. Verdict: SIGNOFF FAIL, not signed off.
After its second ECO pass, setup is +0.222 ns and hold +0.006 ns, and the
slack and antenna checks have no failing item, so their pending rows are
removed. One check stays open: electrical, where `place39458/X` drives
350.7 fF and `place43702/X` 309.3 fF at the slow corner against 300 fF.
Its figures are in `runs/signoff.csv` and `runs/signoff-10.rst`. The rows of
the table below that name `signoff-07` have not yet been renewed from
`signoff-10`; the five rows that name `signoff-10` have been.

The earlier passes (`signoff-03` to `signoff-06`, with the ECO passes
`eco-03` to `eco-06`) are in `runs/`. The table gives each target of the
specification against the latest measured figure and the run that made it.
Known misses stand in `signoff/pending` with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow-corner setup | WNS >= 0 | +0.222 ns (the command's `setup_slack_ns`) | `signoff-10` |
| Recovery and removal | >= 0 | no failing item in either mode (slack check) | `signoff-10` |
| Hold, every corner | >= 0 | +0.006 ns at worst over corners and modes (the command's `hold_slack_ns`) | `signoff-10` |
| Slew, capacitance, fanout | Liberty's limits, the SDC's 64 fF at bank outputs, fanout 8 | two capacitance misses: `place39458/X` 350.7 fF, `place43702/X` 309.3 fF (limit 300 fF); no slew or fanout miss | `signoff-10` |
| Clock slew at registers | <= 150 ps at typical | 72.4 ps at most | `signoff-07` |
| Skew at port registers | <= 0.5 ns | 0.417 ns (slow corner) | `signoff-07` |
| Clock-domain crossings | every crossing listed | 8 of 8 | `signoff-07` |
| Static IR drop | <= 3% per rail | 0.076% VSS, 0.075% VDD, fed at the chip's TopMetal2 crossings | `signoff-07` |
| DRC | clean | 0 markers on the 590 rules of the kit's main deck; the kit's extra rules are left out, as a release of over 10,000 cells leaves them out, and density is not run (no metal fill) | `signoff-07` |
| LVS | clean | clean (10 of 10): 804,784 instances, 110,244 nets, 438 ports | `signoff-07` |
| Antennas | none | none | `signoff-10` |
| Equivalence | final netlist to synthesis and RTL | 6 of 6 to synthesis; to RTL 7 of 7 (11 of 11,954 register next states by 64 random runs of 20,000 cycles) | `signoff-07` |
| Gate-level simulation | random and all-ones starts | 22 of 22 runs pass | `signoff-07` |
| Receive latency | <= 4 cycles | 3 cycles | `signoff-07` (bench on RTL) |
| Reference latency beyond 15 D | <= 25 cycles | 18 cycles | `signoff-07` (bench `impulse`) |
| Output rate per path | >= 7.675 Msps | 7.6805 Msps | `signoff-07` (bench `workload`) |
| Outputs bit-exact to the model | every run | 15 of 15 bench items pass | `signoff-07` |
| Coverage | 90% of lines and branches | 99.61% of lines, 99.28% of branches | `signoff-07` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; the four survivors are proved to change nothing that the specification fixes (`make check-mutant-proofs`, verification record) | `signoff-07`; proofs on f7968a3 |
| Utilization over the L | 52% | 52.44% (1.775 mm2 of cells; `make check-layout`) | `signoff-07` |
| Cells | about 31,000 estimated | 109,967 instances, 11,771 register clock pins | `signoff-07` |
| Global-route overflow | 0 | 0 | `signoff-07` |
| Router DRC markers | 0 | 3 after the base's routing (one short), 0 after each ECO pass's routing | `signoff-07` |
| Scan | 8 chains, lockup latch, no chain ending on a first stage | the chain check and the shift simulation through every chain pass on the final database and netlist, and fail on their bad inputs (`make check-scan`) | `signoff-07` |
| Withdrawn macro in netlist or GDS | none | none (`make check-withdrawn`) | `signoff-07` |

## Tools

The project needs the tools that the machine image provides: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK as installed (`$PDK_ROOT`), and
`signoff`, the sign-off command that judges the block. `.ci/run` installs the
ordinary Debian packages that the scripts call.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the flow through placement on eight threads in two calls, global
placement (`make place-global`) and then resizing and detailed placement from
its database. Beside the second call, `signoff run --early` runs on the
globally placed database (`3_3_place_gp.odb`), together with the check that
the withdrawn macro is absent (`make check-withdrawn`, also on its bad input)
and the four-state simulation (`make check-fourstate`).
`signoff run signoff/grodno_pimc.toml --only lock,design,bench,coverage,mutants`
runs beside the whole flow. The legally placed design is then checked against
the floorplan and scan targets (`make check-floorplan`). Global placement
leaves cells across the notch's edges, so that check waits for the legal
placement. A failing check does not stop the others, each keeps its log in
`build/ci`, and the test command fails when any check fails or cannot run.

The flow runs by stage, each stage again only when the content of its inputs
changed (paths count from the checkout's root): `make synth`, `floorplan`,
`place`, `cts`, `grt`, `route` and `final` (database and GDS). Placement gives
every signal net of over 64 sinks a balanced tree of buffers in place of the
placer's repair buffers (`flow/fanout_tree.tcl`), kept from the placement's
repair. `make closure` then runs timing ECO passes on the routed block:
`make extract-base` runs `signoff run --only parasitics` on the base variant
in `build/extract/base`, and `make eco` repairs against that extraction as
the variant `eco`. The extraction of `eco` also runs sign-off's slack,
electrical, antenna and clock checks; when they pass, `eco` is the final
variant, and otherwise a second pass from `eco` gives `eco2`. The closure
writes the final variant's name to `build/flow/final_variant`. The flow's
tree step mends the clock tree (a buffer at a clock gate far from its
branch, tree nets over 400 um split), and the first ECO pass applies the
same mends to the routed tree (`ECO_CLOCK_EDITS=1`); a second pass repairs
timing only. Each pass buffers weak drivers on long nets of near-critical
paths, repairs against a setup margin of 0.3 ns, times the legalized result
again and repairs once more, and gives every net that gets a diode a new
route. `make views` writes the hand-off views of the final variant
(abstract, Liberty and SPEF by corner, SDC by mode, netlists and pin order).
The pin order is also committed in `views/`, and sign-off compares it with
the one built, so a change of pins fails there until `make pin-order`
copies the new order in. `make layer-rc` fits the flow's per-layer wire parasitics
(`flow/layer_rc.tcl`) to the base variant's extraction; the file is
committed and names the run it comes from. `make signoff` builds the block
to GDS, closes it and writes its views, runs the sign-off command on the
final variant (`-j` at the pinned thread count; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`) and then the project's own checks:

| Target | What it checks |
|---|---|
| `check-withdrawn` | no withdrawn 1024x64 macro in the netlist or the GDS |
| `check-fourstate` | Icarus four-state simulation of the RTL: no output unknown after reset |
| `check-fourstate-gates` | the same on the final netlist, with the kit's cell and bank models |
| `check-layout` | floorplan rules on the final database, utilization over the L, nothing in the notch in the GDS |
| `check-scan` | eight chains by their rules, and a shift simulation through every chain of the stitched netlist |
| `clock-report` | insertion delay and skew of each clock at the registers and the banks |
| `check-mutant-proofs` | formal proofs that the four surviving mutants change nothing that the specification fixes (`tests/formal/`) |

`make fanout-report` lists the signal nets of over 64 sinks through their
buffers (sinks, buffers, depth and delay at the slow corner) and the resets'
insertion from their ports in shift mode, on the placed database by default.

Each own check was seen to fail on a bad input, and all but
`check-mutant-proofs` run theirs again each time (the proofs' bad inputs
and their counterexamples are in the verification record). `make
signoff` runs every stage on 14 threads (`SIGNOFF_CORES`), so that its runs
repeat exactly; the stage targets alone use `NUM_CORES` (8). Build products go to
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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `views/` | committed pin order, renewed by `make pin-order` and compared at sign-off |
| `tests/` | own checks and their bad inputs |
