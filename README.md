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

![Routed block](runs/signoff-17.png)

The picture shows the routed block of run `signoff-17` (the flow's final
report of its one ECO pass, scaled down): the L outline with the
north-east notch left to the band-2 channelizer, the six banks of the west
column, the band-2 history pair at the east end of the south arm, and the
routing over the standard cells.

## Status

The block is signed off. Run `signoff-17`, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout on the 14 pinned threads,
gave `SIGNOFF PASS grodno_pimc: 30 passed; not applicable: frozen, levels,
faults, record` with setup +0.190 ns and hold +0.003 ns, and every own
check passed, `make clock-report` among them. The released block is
release 1.2, commit 2f675c6. Run `release-1.2`, `signoff run
signoff/grodno_pimc.toml --release` on the results of `signoff-17`, gave
`SIGNOFF PASS grodno_pimc: 31 passed; not applicable: frozen, levels,
faults`. The release record is `runs/release-1.2.rst`, and the integration
notes (`doc/integration.rst`) give the chip team the block's figures from
these runs. Release 1.1, commit 52cdd3e (record `runs/release-1.1.rst`),
and release 1.0, commit 5e005dc, stay buildable.

Release 1.2 keeps release 1.1's RTL (commit 94aacf0, run `rtl-14`), its
floorplan and its placement, whose stage results are equal. Its clock tree
and ECO are new:

- a clock gate whose registers lie on both sides of a bank gets a copy for
  the far side before the tree is built (run `clock-14`);
- after the tree step, and again on the base's extraction in the first ECO
  pass, the gated branches are held within the window of the other
  registers' arrivals at the slow and the fast corner (run `clock-17`);
- the ECO passes no longer repeat the tree step's gate buffer and net
  splits on the routed tree, buffer every bank input near its slew limit,
  and keep nets that are over the fanout limit only by antenna diodes from
  the resizer's design repair (run `clock-17`).

On the sign-off extraction of `signoff-17` the latest register is clocked
at 2.672 ns, which meets the specification's 2.8 ns, and the register
spread is 0.423 ns slow and 0.232 ns fast, within the figures listed for
the missed targets (release 1.1: 3.589, 1.226 and 0.762 ns). The first
ECO pass passed, so the layout has one pass. A second build from a fresh
clone at another path, with an empty build folder, equalled every stage
result of `signoff-17`, and its `make signoff` gave SIGNOFF PASS with the
record check passing (run `repeat-17`).

The ECO pass's former clock edits, a buffer at a clock gate far from its
branch and the split of tree nets over 400 um on the routed tree, last ran
in `flow/eco.tcl` of commit f8eb2f5. Their procedures stay in
`flow/clock_split.tcl`, where the tree step still uses them. The second and
third ECO passes stay in the closure, which runs them only when a pass
fails its extraction's checks. The outline is fixed at 3369.60 x 2245.32 um
(the freeze record in `runs/` derives it). An RTL change cites a run
report, a review finding or a failing test, and coverage runs in CI.

The table gives each target of the specification against the figure of
run `signoff-17`, by the sign-off command or by the own check named.
`runs/runs.rst` lists every run with its record. `signoff/pending` is
empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow-corner setup | WNS >= 0 | +0.190 ns (the command's `setup_slack_ns`; +0.456 ns in shift mode) | `signoff-17` |
| Recovery and removal | >= 0 | recovery +3.871 ns, removal +0.774 ns (slow corner, function mode); +1.582 ns recovery in shift mode | `signoff-17` |
| Hold, every corner | >= 0 | +0.003 ns at worst over corners and modes (the command's `hold_slack_ns`) | `signoff-17` |
| Slew, capacitance, fanout | Liberty's limits, the SDC's 64 fF at bank outputs, fanout 8 | no pin over; worst slew 0.561 of 0.595 ns (bank input), capacitance 61.2 of 64 fF (bank output), fanout 8 of 8 | `signoff-17` |
| Clock slew at registers | <= 150 ps at typical | 110.0 ps at most | `signoff-17` |
| Skew at port registers | <= 0.5 ns | 0.210 ns (slow corner) | `signoff-17` |
| Clock insertion at registers | latest register <= 2.8 ns (slow corner) | 2.672 ns, met (the sign-off extraction, `make clock-report`) | `signoff-17` |
| Register clock spread | <= 0.30 ns slow, <= 0.15 ns fast | 0.423 and 0.232 ns, missed, within the listed 0.616 and 0.327 ns (release 1.0, run `clock-10`), which `make clock-report` holds | `signoff-17` |
| Clock-domain crossings | every crossing listed | 9 of 9 items | `signoff-17` |
| Static IR drop | <= 3% per rail | 0.125% at worst, fed at the chip's TopMetal2 crossings | `signoff-17` |
| DRC | clean | 0 markers on the 590 rules of the kit's main deck; the kit's extra rules are left out, as a release of over 10,000 cells leaves them out, and density is not run (no metal fill) | `signoff-17` |
| LVS | clean | clean (10 of 10): 797,566 instances, 110,296 nets, 438 ports | `signoff-17` |
| Antennas | none | none | `signoff-17` |
| Equivalence | final netlist to synthesis and RTL | 6 of 6 to synthesis (141 outputs, 11,772 registers); to RTL 7 of 7 | `signoff-17` |
| Gate-level simulation | random and all-ones starts | 22 of 22 runs pass | `signoff-17` |
| Receive latency | <= 4 cycles | 3 cycles | `signoff-17`, goals |
| Reference latency beyond 15 D | <= 25 cycles | 18 cycles | `signoff-17`, goals |
| Output rate per path | >= 7.675 Msps | 7.6805 Msps | `signoff-17`, goals |
| Outputs bit-exact to the model | every run | 15 of 15 bench items pass | `signoff-17` |
| Coverage | 90% of lines and branches | 99.62% of lines, 99.28% of branches | `signoff-17` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; the four survivors are proved to change nothing that the specification fixes (`make check-mutant-proofs`, verification record) | `signoff-17` |
| Utilization over the L | 52% | 52.76% (1.793 mm2 of cells; `make check-layout`) | `signoff-17` |
| Cells | about 31,000 estimated | 109,816 placed instances; 82,544 cells without buffers and ties (limit 93,000) | `signoff-17` |
| Global-route overflow | 0 | 0 | `signoff-17`, the flow |
| Router DRC markers | 0 | 0 after the base's routing and after the ECO pass's routing | `signoff-17`, the flow |
| Scan | 8 chains, lockup latch, no chain ending on a first stage | the chain check and the shift simulation through every chain pass on the final database and netlist, and fail on their bad inputs (`make check-scan`) | `signoff-17` |
| Withdrawn macro in netlist or GDS | none | none (`make check-withdrawn`) | `signoff-17` |
| GDS past the outline | none | nothing on any layer (`make check-layout`) | `signoff-17` |

## Closed and open

Closed, each by the run named:

- every check of the sign-off command at the release's bars, in runs
  `signoff-17` and `release-1.2`: setup, hold, recovery and removal at
  every corner in both modes, slew, capacitance and fanout, antennas, the
  clock checks, routing, DRC of the kit's main deck, LVS, IR, crossings,
  equivalence, gate-level simulation, bench, coverage, mutants, power, the
  goals and, in `release-1.2`, the record of `runs/signoff.csv`;
- every own check after that sign-off, `make clock-report` within its
  listed figures and the four mutant proofs among them, and nothing of
  the GDS past the outline;
- the latest register within the specification's 2.8 ns (2.672 ns);
- the hand-off views, each checked as `make views` builds it in
  `signoff-17`, and the timing models compared with flat timing at every
  port and corner;
- a second build from a fresh clone at another path with an empty build
  folder, whose `make signoff` gave SIGNOFF PASS with the record check
  passing and `make check-repeat` equal at all 13 stages (run
  `repeat-17`).

Open, each with its figure and cause in the run named:

- the specification's spread target (section 12.6) is missed: the register
  spread is 0.423 ns slow and 0.232 ns fast against 0.30 and 0.15 ns, within
  the listed 0.616 and 0.327 ns (run `signoff-17`). Within the window that
  the tree builder's ungated registers span (0.423 ns at slow on the
  base's extraction), the gated branches add nothing to it;
- hold is met by +0.003 ns at the fast corner, which leaves little room
  for a chip-level extraction that differs from the block's;
- the views' timing models agree with flat timing within 20 ps only with
  the specification's `sg13g2_buf_2` on the inputs (run `views-12`), so a
  chip with other input drivers must time hold at the inputs with the
  netlist and parasitics;
- both builds of `signoff-17` ran on one AMD machine of the pool. Release
  1.0 did not repeat on another machine (6,958 excepted endpoints against
  the recorded 6,954, release record, section 6); that cause, in the
  clock-tree stage's scan stitching, is fixed (run `repeat-12`), and
  placement repeats on an Intel and an AMD processor (run `repeat-14`);
- not run at the block: the kit's extra DRC rules and the density rules,
  timing and IR in the chip, an antenna check across the edge, test
  patterns, a `clk` stopped outside a main reset and a ring master that
  breaks the one-frame rule.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the flow through placement on eight threads in two calls, global
placement (`make place-global`) and then resizing and detailed placement from
its database. Beside the second call, `signoff run --early` runs on the
globally placed database (`3_3_place_gp.odb`), together with the check that
the withdrawn macro is absent (`make check-withdrawn`, also on its bad input),
the four-state simulation (`make check-fourstate`) and the view checks on
their bad inputs (`make views-lef-case views-checks-case`).
`signoff run signoff/grodno_pimc.toml --only lock,design,bench,coverage,mutants`
runs beside the whole flow. The legally placed design is then checked against
the floorplan and scan targets (`make check-floorplan`, which also runs on
its two bad floorplans), and every stage result that CI builds, from
synthesis to detailed placement, is held to the checksums recorded in
`runs/stage_checksums.txt` (`make check-repeat`), so that a machine on
which the flow gives another database fails. Global placement leaves cells
across the notch's edges, so those checks wait for the legal placement. A failing check does not stop the others, each keeps its log in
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
variant, and otherwise a second pass from `eco` gives `eco2`, whose
extraction is judged the same way, and a third pass from `eco2` gives
`eco3` when it fails. The closure writes the final variant's name to
`build/flow/final_variant`. The flow's tree step copies a clock gate
whose registers lie on both sides of a bank, mends the clock tree (a
buffer at a clock gate far from its branch, tree nets over 400 um split),
and a session of its own then holds the gated branches within the
window of the other registers' arrivals at the slow and the fast corner,
on a global route (`flow/clock_balance.tcl`). The first ECO pass does the
same on the base's extraction (`ECO_CLOCK_EDITS=1`), and later passes
repair timing only. Each pass gives a bank output loaded over 95% of its
limit a buffer at the pin, a bank input whose slew is over 95% of its
Liberty limit at either corner a buffer beside the pin, and a bank clock
pin whose slew is over 90% of its limit a buffer that drives that pin
alone; it then buffers weak drivers on long
nets of near-critical paths, repairs against a setup margin of 0.3 ns,
times the legalized result again and repairs once more, and gives every
net that gets a diode a new route. `make views` writes the hand-off views of the final variant
(abstract, setup and hold Liberty and SPEF by corner, SDC by mode, netlists
and pin order) and checks them: the abstract against the outline and the
GDS, the pin order against the abstract, each mode's SDC read back in a new
timing session, the Liberty against flat timing, and the netlist with
supplies on the kit's models (`make views-checks-case` runs these checks on
their bad inputs).
`make views` also lists the spare cells of
the final database with their places and units (`make spare-list`), and
fails unless every cluster of the committed site table (`flow/spare_sites.txt`,
written by `make spare-sites` from a placed database) is in place with its
outputs open, and unless the check fails on its bad input.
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
| `check-layout` | floorplan rules on the final database, utilization over the L, no GDS shape in the notch or past the die on any layer |
| `check-scan` | eight chains by their rules, and a shift simulation through every chain of the stitched netlist |
| `clock-report` | insertion delay and spread of each clock at the registers and the banks, one session a corner on the sign-off extraction, with `clk` against the specification's targets (a missed target prints a `MISSED` line) and against the figures listed for missed targets (`CLOCK_CORNERS`: a figure past its listed one fails) |
| `check-mutant-proofs` | formal proofs that the four surviving mutants change nothing that the specification fixes (`tests/formal/`) |
| `check-repeat` | every stage's result equal to the checksums of `runs/stage_checksums.txt` (databases from global routing on as their DEF, GDS without its dates); with `SIGNOFF_ARGS=--record`, `record-checksums` renews that file instead |

`make integration-figures FIGURES_FROM=FOLDER` gives the integration
notes' figures from a whole sign-off run's folder: slack through each group
of ports at each corner, antenna diodes on pin nets, power by part, the
GDS's shapes past the outline, and the views' timing models against flat
timing (`make model-compare`).

`make fanout-report` lists the signal nets of over 64 sinks through their
buffers (sinks, buffers, depth and delay at the slow corner) and the resets'
insertion from their ports in shift mode, on the placed database by default.

`make stage-checksums` prints the first 20 digits of the SHA-1 of each
stage's result in the build, for run records. Up to the clock tree these
are the database files' own, as the flow's elapsed table gives them. From
global routing on, the router numbers pin access points in the order that
its threads finish, so those databases are taken as the DEF that OpenROAD
writes from them, and each GDS without the dates that the stream writer
stamps.

Each own check was seen to fail on a bad input, and all but
`check-mutant-proofs` run theirs again each time (the proofs' bad inputs
and their counterexamples are in the verification record). `make
signoff` runs every stage on 14 threads (`SIGNOFF_CORES`), so that its runs
repeat exactly; the stage targets alone use `NUM_CORES` (8). Build products go to
`build/`, which should be a link to a folder outside the checkout.

## Tools

The project needs the tools that the machine image provides: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK as installed (`$PDK_ROOT`), and
`signoff`, the sign-off command that judges the block. `.ci/run` installs the
ordinary Debian packages that the scripts call.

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
