.. ============================================================================
.. signoff-07.rst : clean checkout to GDS, two ECO passes and a whole sign-off
.. ============================================================================

==============================================================
Run signoff-07: clean checkout to sign-off with the ECO passes
==============================================================

1. Run
======

The run is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a fresh
clone of commit b1aebd3 with an empty build folder, in one go: no stage was
restarted. It was the only run on the machine, so the thread count was
pinned at 14 rather than the Makefile's 8; figures of the flow differ from a
run on eight threads (the detailed router's result depends on it). Against
``signoff-03``, the last whole run from a clean checkout, the flow has:

- the tree step's clock mends (a buffer at a clock gate far from its branch,
  tree nets over 400 um split; here 1 gate buffered and 115 nets split with
  119 copies) and the banks' clock lead (all 8 banks clocked from an earlier
  point of the tree, 30 delay buffers removed);
- ``make closure``: the sign-off command's extraction of the base, an ECO
  pass on it with the clock mends (variant ``eco``), the extraction of that
  pass, and a timing-only pass on it (variant ``eco2``), which is the block
  that is judged and whose views are written;
- in each ECO pass, weak drivers on long nets of near-critical paths
  buffered before the repair (``eco-06``, with the fixes of ac9929a).

2. Flow
=======

The flow's own figures at each stage (its SDC, estimated parasitics,
slow-corner setup and fast-corner hold; repair figures are the resizer's,
against its margins of 0.1 ns on setup and 0.05 ns on hold):

============================  ===========  ===========  ===========  ===============
Figure                        Placement    Clock tree   Global       Detailed
                                                        route        route
============================  ===========  ===========  ===========  ===============
Setup WNS after repair (ns)   +0.120       -0.226       -0.043
Hold WNS after repair (ns)                 +0.050       +0.050
Hold buffers                               809          259
Slew and capacitance buffers  329          42           198
Overflow                                                0
Diodes                                                  361, then 7
Router markers                                                       3 (one short)
Elapsed time                  18 min       8 min        23 min       1 h 21 min
============================  ===========  ===========  ===========  ===============

Detailed routing went from 27,061 markers after the first iteration to 224
at the fourth and 3 at the twelfth, where it stops; the antenna rounds
ended at 3 as well. The three markers are one Metal2 short and two spacing
markers between ``net36996`` and the solver's gated clock
``u_rls.u_solver.u_weight_gate.gated_clk`` at (1476.2, 1170.1). The ECO
pass routes the nets that the router's DRC report names afresh, and its
routing ended at 0 markers. Synthesis took 4 min and the final step with
the GDS 10 min; the base was done 2 h 25 min after the start.

3. ECO passes
=============

The ECO's figures are its own: the sign-off extraction of the variant
before it, and placement estimates on the nets that it makes.

====================================  ======================  ======================
Figure                                eco (on the base)       eco2 (on eco)
====================================  ======================  ======================
Clock mends                           54 nets split (66       none
                                      copies), 9 drivers
                                      moved
Setup WNS at the start (ns)           -2.672 (TNS -24.2)      -0.455 (TNS -1.47)
Hold WNS at the start (ns)            -0.234                  -0.087
Weak drivers buffered, by round       157, 14, 11, 10, 4, 0   72, 5, 0
Setup WNS after buffering (ns)        +0.070                  -0.063
Repair                                33 buffers (slew,       12 buffers in 9 nets,
                                      capacitance), 1         2 resized, 2 hold
                                      resized, 8 hold         buffers
                                      buffers
Setup and hold after repair (ns)      +0.070, +0.030          +0.032, +0.030
Nets routed again                     403 (2 named by the     111
                                      base's DRC report)
Router markers by iteration           6,147, 1,490, 1,422,    3,302, 1,138, 968,
                                      23, 0                   113, 8, 0
Antenna rounds                        16 nets, 31 diodes;     4 nets, 50 diodes;
                                      1 net, 9 diodes;        2 nets, 6 diodes;
                                      then none               2 nets left
Time (ECO, final step)                71 min, 10 min          62 min, 10 min
====================================  ======================  ======================

The extractions of the base and of ``eco`` took 12 and 10 minutes. The
first pass's estimate of +0.070 ns became -0.455 ns in the extraction of its
routed result; the paths behind that difference were not read in this run.
The second pass ended with two antenna violations, each over the cumulative
area ratio of 200 on Metal3 (and Metal4 for the second), which its two
antenna rounds did not remove:

- ``_024616_``, the D input of bit 19 of six weight registers (lanes 0 to 3),
  234.1 on Metal3;
- ``net44246``, a scan-enable net to the buffer ``place44246`` and six
  registers of the lanes' and the solver's weights, 213.9 on Metal3 and
  220.8 on Metal4.

4. Sign-off
===========

The sign-off command ran on ``eco2``'s final database with ``-j 14`` and
``--record``; its last check ended 46 minutes after its start (DRC, the
longest). Its verdict
is SIGNOFF FAIL: 26 checks passed, antenna and electrical failed, slack was
open under the pending row of ``signoff-04``, and frozen, rebuilt, levels,
faults and record had nothing to judge.

=============  ==========  ==========================================================
Check          Result      Figure
=============  ==========  ==========================================================
lock, design   pass
bench          pass        15 of 15
coverage       pass        lines 99.61% (1550 of 1556), branches 99.28% (827 of 833)
mutants        pass        27 of 30 (90%), control 19 of 20 (95%)
gatesim        pass        22 of 22 (synthesis and final netlists, seeds and all-ones)
size           pass
equiv          pass        6 of 6 to the synthesis netlist
rtl            pass        7 of 7; 11,943 of 11,954 register next states proved, 0
                           differences in 64 random runs of 20,000 cycles
structure      pass        7 of 7
crossings      pass        8 of 8
placement      pass        3 of 3
macros, grid   pass
routing        pass        6 of 6; 0 opens, shorts or rule violations on 109,418
                           signal nets
antenna        fail        2 nets, see section 3
power          pass        85.88 mW on the workload at the typical corner
ir             pass        VSS 0.076%, VDD 0.075% (limit 3%), fed at the chip's
                           TopMetal2 crossings
drc            pass        590 rules of the kit's main deck, 0 markers
lvs            pass        10 of 10; 804,784 instances, 110,244 nets, 438 ports
corners        pass        12 of 12
parasitics     pass        3 of 3
slack          open        func setup -0.396 ns at the slow corner (2 of 24,285
                           endpoints, 0.533 ns in all); shift recovery -0.161 ns
                           at the slow corner (86 of 3,291 endpoints, 4.852 ns in
                           all); hold +0.135 ns slow, +0.080 ns typical,
                           +0.032 ns fast, the same in both modes
clocks         pass        16 of 16; clock slew at registers 72.4 ps; port
                           skew 0.417 ns (slow, limit 0.5 ns)
electrical     fail        15 of 19; ``fanout47685/X`` 367.1 fF slow, 331.5 fF
                           typical (limit 300 fF), both modes
sdc            pass        23 of 23
constrained    pass        19 of 19
exceptions     pass        3 of 3
goals          pass        3 of 3
record         n/a         17 figures written to ``runs/signoff.csv``
=============  ==========  ==========================================================

The worst setup path starts at the register interface's
``u_regs.weight_read_canceller[0]`` and ends at
``u_snapshot.weight_read_value[18]``. It spends 3.5 ns in a chain of eight
placed buffers on the read select (``place39407`` to ``place39298``, one
``sg13g2_buf_8``, two ``sg13g2_buf_2`` and five ``sg13g2_buf_1``, 0.34 to
0.49 ns each), which the placement's repair built for the select's fanout,
and 0.70 ns in ``_274716_`` (``sg13g2_o21ai_1``, 84.9 fF). The shift-mode
recovery misses run from ``rst_n`` through the reset tree, where
``eco_drive_eco_1147716``, a ``sg13g2_buf_4`` that the first pass's
buffering put at a ``sg13g2_buf_1``, drives 8 loads and 336.8 fF (0.54 ns
slew) into a further chain of placed buffers. The capacitance miss is
``fanout47685``, a ``sg13g2_buf_1`` with 8 loads that the first pass's
repair inserted; the second pass's repair left it. In all three the ECO
estimated the new or changed nets from placement and missed their routed
load: the second pass's estimate was +0.032 ns, the extraction gives
-0.396 ns. Why the second pass's repair did not treat ``fanout47685`` was
not looked into.

5. Own checks
=============

``make signoff`` ran the project's checks after the command; each passed.

- ``check-layout``: 52.44% over the L (1.775 mm2 of cells, 109,967
  instances, and the banks' 1.201 mm2 over 5.674 mm2); nothing in the notch
  on any of 36 layers; the floorplan check passes.
- ``check-scan``: the chain check and the shift simulation pass on the
  final database and netlist, and fail on each of their bad inputs.
- ``clock-report`` (placement parasitics): insertion delay at the registers
  3.147 to 3.921 ns at the slow corner (mean 3.582 ns, skew 0.774 ns) and
  1.402 to 1.701 ns at the fast corner (skew 0.300 ns); the banks 3.096 to
  3.154 ns, ahead of the registers' mean by 0.43 to 0.49 ns; ``ring_clk``
  skew 0.009 ns.
- ``check-fourstate``: every output known after reset in 2,409 samples.
- ``check-withdrawn``: no withdrawn macro in the synthesis netlist or the
  GDS.

6. Misses and what is open
==========================

The three failing items stand in ``signoff/pending`` with their figures.
The whole run took 6 h 31 min on 14 threads: 2 h 25 min to the base's GDS,
2 h 54 min for the extractions and both ECO passes, 18 min for the views
and 53 min for the sign-off command and the own checks.

- The weight read-back path and the reset tree are chains of small placed
  buffers; the ECO's buffering and repair do not rebuild such a chain, and
  estimate the nets they make from placement. Neither was changed after
  this run.
- Two antenna violations survive the ECO's two antenna rounds.
- The first pass's own estimate (+0.070 ns) and its extraction (-0.455 ns)
  differ by 0.5 ns; the paths behind the difference were not read.
- The run is on 14 threads where the Makefile pins 8, and its figures are
  this thread count's.
