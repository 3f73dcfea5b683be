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

![Routed block](runs/signoff-15.png)

The picture shows the routed block of run `signoff-15` (the flow's final
report of the second ECO pass, scaled down): the L outline with the
north-east notch left to the band-2 channelizer, the six banks of the west
column, the band-2 history pair at the east end of the south arm, and the
routing over the standard cells.

## Status

The block is not signed off. The last layout (run `signoff-16`) gave
`SIGNOFF FAIL` on the sign-off command's electrical check, and `make
clock-report` fails on it and on release 1.1's extraction alike. The
head's flow mends both causes: the ECO passes buffer a bank input near its
slew limit, and the gated branches are held in the window of the other
registers' arrivals at both corners, on a global route after the tree step
and on the extraction in the first ECO pass. No layout of it has been
judged yet, so `signoff/pending` holds no row for it.

The released block is release 1.1, commit 52cdd3e. Run `release-1.1`,
`signoff run signoff/grodno_pimc.toml --release` on the results of run
`signoff-15`, gave `SIGNOFF PASS grodno_pimc: 31 passed; not applicable: frozen,
levels, faults`. The release record is
`runs/release-1.1.rst`, and the integration notes (`doc/integration.rst`)
give the chip team the block's figures from these runs. Release 1.0,
commit 5e005dc (record `runs/release-1.0.rst`), stays buildable.

Release 1.1 holds two RTL mends of commit 94aacf0 (run `rtl-14`). A
sub-window that closes one frame after a solve's issue now starts a
solve, and the ring half takes the main domain's synchronized reset, so a
ring request before `clk` has released the main reset is answered 0xE0
instead of stopping the ring. The runs `adapt` and `resets` catch both,
and fail on the earlier RTL.

Its layout is new. The rows are inset from the outer edges so that nothing
is drawn past the outline, 43 clusters of spare cells are placed before
global placement, the clock tree is that of run `clock-13`, the views hold
setup and hold models fitted to flat timing (run `views-12`), and global
routing takes less headroom on Metal3 and Metal5 and no non-default rule
on the clock nets (run `grt-14`). The ECO passes buffer bank pins over
their load or slew limits. Run `signoff-15` was `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 10bbfa9 on the 14
pinned threads, continued in its build folder from commit 12d8b5d, which
empties the pending list and mends the views' choice of variant. No stage
before the views reads either. It gave `SIGNOFF PASS grodno_pimc: 30
passed; not applicable: frozen, levels, faults, record` with setup +0.219
ns and hold +0.007 ns, and every own check passed. Commit 52cdd3e adds
that run's record, `runs/signoff.csv`, the stage checksums and the README,
none of which a stage reads. The outline is fixed at 3369.60 x 2245.32 um
(the freeze record in `runs/` derives it). An RTL change cites a run
report, a review finding or a failing test, and coverage runs in CI.

The flow at the head of the repository differs from release 1.1 in the
clock tree, and no layout of it has been signed off yet. A clock gate
whose registers lie on both sides of a bank gets a copy for the far side
before the tree is built, and a session after the tree step balances the
gated branches again on a global route (run `clock-14`). On the base's
sign-off extraction of run `signoff-16` (commit 61e11f7) that took the
latest register from 3.627 to 2.907 ns and the register spread from 1.314
to 0.653 ns slow and from 0.819 to 0.324 ns fast, against release 1.1's
base (run `clock-14`). The first ECO pass's clock edits then widened it,
to 0.700 and 0.371 ns on the final variant, past the figures listed for
the missed targets, and two bank inputs were over their slew limit, so
that layout gave `SIGNOFF FAIL` (electrical) and is not released. `make clock-report` fails when a clock
figure is past its listed one: release 1.0's 3.733 ns latest register and
0.616 and 0.327 ns spread, which release 1.1 (1.226 and 0.762 ns) is past.

The table gives each target of the specification against the release
run's figure, or the own check's of `signoff-15` on the same database.
`runs/runs.rst` lists every run with its record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow-corner setup | WNS >= 0 | +0.219 ns (the command's `setup_slack_ns`; +0.292 ns in shift mode) | `release-1.1` (52cdd3e) |
| Recovery and removal | >= 0 | recovery +3.695 ns, removal +0.773 ns (slow corner, function mode); +1.378 ns recovery in shift mode | `release-1.1` (52cdd3e) |
| Hold, every corner | >= 0 | +0.007 ns at worst over corners and modes (the command's `hold_slack_ns`) | `release-1.1` (52cdd3e) |
| Slew, capacitance, fanout | Liberty's limits, the SDC's 64 fF at bank outputs, fanout 8 | no pin over; worst slew 0.570 of 0.595 ns (bank input), capacitance 60.5 of 64 fF (bank output), fanout 8 of 8 | `release-1.1` (52cdd3e) |
| Clock slew at registers | <= 150 ps at typical | 127.9 ps at most | `release-1.1` (52cdd3e) |
| Skew at port registers | <= 0.5 ns | 0.453 ns (slow corner) | `release-1.1` (52cdd3e) |
| Clock insertion at registers | latest register <= 2.8 ns (slow corner) | 3.589 ns, missed (the sign-off extraction, `make clock-report`); listed figure 3.733 ns (release 1.0, run `clock-10`) | `signoff-15` (10bbfa9, 12d8b5d) |
| Register clock spread | <= 0.30 ns slow, <= 0.15 ns fast | 1.226 and 0.762 ns, missed and past the listed 0.616 and 0.327 ns (release 1.0, run `clock-10`), on which `make clock-report` now fails | `signoff-15` (10bbfa9, 12d8b5d); `clock-14` |
| Clock-domain crossings | every crossing listed | 9 of 9 items | `release-1.1` (52cdd3e) |
| Static IR drop | <= 3% per rail | 0.117% at worst, fed at the chip's TopMetal2 crossings | `release-1.1` (52cdd3e) |
| DRC | clean | 0 markers on the 590 rules of the kit's main deck; the kit's extra rules are left out, as a release of over 10,000 cells leaves them out, and density is not run (no metal fill) | `release-1.1` (52cdd3e) |
| LVS | clean | clean (10 of 10): 793,615 instances, 111,197 nets, 438 ports | `release-1.1` (52cdd3e) |
| Antennas | none | none | `release-1.1` (52cdd3e) |
| Equivalence | final netlist to synthesis and RTL | 6 of 6 to synthesis (141 outputs, 11,772 registers); to RTL 7 of 7 | `release-1.1` (52cdd3e) |
| Gate-level simulation | random and all-ones starts | 22 of 22 runs pass | `release-1.1` (52cdd3e) |
| Receive latency | <= 4 cycles | 3 cycles | `release-1.1` (52cdd3e), goals |
| Reference latency beyond 15 D | <= 25 cycles | 18 cycles | `release-1.1` (52cdd3e), goals |
| Output rate per path | >= 7.675 Msps | 7.6805 Msps | `release-1.1` (52cdd3e), goals |
| Outputs bit-exact to the model | every run | 15 of 15 bench items pass | `release-1.1` (52cdd3e) |
| Coverage | 90% of lines and branches | 99.62% of lines, 99.28% of branches | `release-1.1` (52cdd3e) |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; the four survivors are proved to change nothing that the specification fixes (`make check-mutant-proofs`, verification record) | `release-1.1` (52cdd3e); proofs in `signoff-15` (10bbfa9, 12d8b5d) |
| Utilization over the L | 52% | 53.08% (1.811 mm2 of cells; `make check-layout`) | `signoff-15` (10bbfa9, 12d8b5d) |
| Cells | about 31,000 estimated | 110,739 placed instances; 82,544 cells without buffers and ties (limit 93,000) | `release-1.1` (52cdd3e) |
| Global-route overflow | 0 | 0 | `signoff-15` (10bbfa9, 12d8b5d), the flow |
| Router DRC markers | 0 | 0 after the base's routing and after each ECO pass's routing | `signoff-15` (10bbfa9, 12d8b5d), the flow |
| Scan | 8 chains, lockup latch, no chain ending on a first stage | the chain check and the shift simulation through every chain pass on the final database and netlist, and fail on their bad inputs (`make check-scan`) | `signoff-15` (10bbfa9, 12d8b5d) |
| Withdrawn macro in netlist or GDS | none | none (`make check-withdrawn`) | `signoff-15` (10bbfa9, 12d8b5d) |
| GDS past the outline | none | nothing on any layer (`make check-layout`) | `signoff-15` (10bbfa9, 12d8b5d) |

## Closed and open

Closed, each by the run named:

- every check of the sign-off command at the release's bars, in run
  `release-1.1`: setup, hold, recovery and removal at every corner in both
  modes, slew, capacitance and fanout, antennas, the clock checks,
  routing, DRC of the kit's main deck, LVS, IR, crossings, equivalence,
  gate-level simulation, bench, coverage, mutants, power, the goals and
  the record of `runs/signoff.csv`;
- every own check after the sign-off of `signoff-15`, the four mutant
  proofs among them, and nothing of the GDS past the outline;
- the hand-off views, each checked as `make views` builds it in
  `signoff-15`, the timing models within 20 ps optimistic and 0.1 ns
  pessimistic of flat timing at every port and corner, and the
  integration notes with the figures of `signoff-15` and `release-1.1`.

Open, each with its figure and cause in the release record or the run
named:

- the specification's clock targets (section 12.6) are missed on the
  release's extraction: the latest register is clocked 3.589 ns after the
  edge against 2.8 ns, and the register spread is 1.226 ns slow and 0.762
  ns fast against 0.30 and 0.15 ns (run `signoff-15`), wider than the
  listed 0.616 and 0.327 ns, so `make clock-report` fails on release 1.1.
  The cause is three gates whose registers lie on both sides of a bank,
  which the tree step balanced on placement parasitics (run `clock-14`).
  The head's flow copies those gates and balances again on a global
  route; its layout (run `signoff-16`) is 0.037 ns past the listed slow
  spread on the base's extraction, and the first ECO pass's clock edits
  widen it past both listed figures;
- hold is met by +0.007 ns at the fast corner, which leaves little room
  for a chip-level extraction that differs from the block's;
- the views' timing models agree with flat timing within 20 ps only with
  the specification's `sg13g2_buf_2` on the inputs (run `views-12`), so a
  chip with other input drivers must time hold at the inputs with the
  netlist and parasitics;
- a whole `make signoff` has not been repeated on two machines. Release
  1.0 did not repeat: a rebuild of 765e85f on another machine of the pool
  gave `SIGNOFF FAIL grodno_pimc (not signed off): 30 passed; failed:
  record` with 6,958 excepted endpoints against the recorded 6,954 (release
  record, section 6). The cause, in the clock-tree stage's scan stitching,
  is fixed (run `repeat-12`), placement repeats on an Intel and an AMD
  processor (run `repeat-14`), and `make check-repeat` now compares the
  stages from global routing on as DEF and each GDS without its dates;
  release 1.1's build repeated `signoff-14`'s stages up to global routing
  on an AMD machine of the pool, and its checksums of every stage are
  recorded, so that the next build on another machine shows the first
  stage that parts. Two builds of the head's flow (run `signoff-16`), from
  fresh clones at two paths with empty build folders on 14 threads, gave
  equal results at every stage up to the second ECO pass's database and
  GDS, but no
  clean build has yet been held to a record by `make signoff`;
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
