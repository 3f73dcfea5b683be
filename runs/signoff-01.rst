.. ============================================================================
.. signoff-01.rst : first whole pass from a clean checkout
.. ============================================================================

=====================================================
Run signoff-01: clean checkout to GDS and sign-off
=====================================================

1. Change
=========

The run is ``make signoff`` in a fresh clone of commit 7d24b3a (the sign-off
feed points of 77d1a4f were pulled in before the sign-off step, since only
the sign-off command reads them), with an empty build folder, on eight
threads. Against ``route-01`` it has three changes:

- The outline fixed at RTL freeze, 3369.60 x 2245.32 um (run record
  ``freeze``), and a tree allowance of 12% in the placement check.
- A placement blockage one row deep under each of the 436 pins, so that no
  cell sits where a pin reaches into the first row (the cause of
  ``route-01``'s one Metal2 short).
- Detailed routing ends at iteration 12, and the global router's antenna
  repair keeps a 20% ratio margin, so that fewer rounds of antenna repair
  follow detailed routing.

2. Flow
=======

The following table gives the flow's own figures at each stage (its SDC,
parasitics of the stage, slow-corner setup and fast-corner hold).

============================  ===========  ===========  ===========  ===============
Figure                        Placement    Clock tree   Global       Detailed
                                                        route        route
============================  ===========  ===========  ===========  ===============
Setup WNS before repair (ns)  -0.857       -1.172       -0.957
Setup WNS after repair (ns)   +0.137       -0.018       +0.001
Violating endpoints           0 of 3       8 of 1,607   0 of 463
Hold WNS after repair (ns)    -0.266 (1)   +0.030       -0.068
Hold buffers                               1,084        8
Overflow                                                0
Antenna violations                                      399, then 0  29, then 3,
                                                                     then 0
Router DRC markers                                                   2
Utilization over the L        48.73%       52.10%
Elapsed time                  25 min       10 min       22 min       1 h 55 min
============================  ===========  ===========  ===========  ===============

(1) Hold is repaired after the tree.

Placement kept every cell off the pins' keep-outs, and ``check_floorplan.tcl``
passes on the tree's database (52.10% over the L after the tree, against
54.17% in ``route-01``). The tree's worst setup endpoints before repair were
clock-gate enables (``u_lane2.u_pipeline_gate.u_gate/GATE``) and the solver's
reset pins. The clock report on the tree's database gives an insertion delay
at the registers of 3.51 to 4.10 ns at the slow corner (mean 3.88 ns, spread
0.60 ns) and 3.80 to 4.16 ns at the banks. A trial of the tree builder's
``-balance_levels`` on the placed database of ``route-01`` gave the same
arrivals to the picosecond, so the spread does not come from the gated
branches' levels, and its cause is still open.

Global routing left no overflow (Metal2 47.4%, Metal3 46.0%, Metal4 20.4%,
Metal5 20.6% of the derated capacity). Its antenna repair with the 20%
margin put in 349 diodes. Detailed routing reached 0 markers at its eighth
iteration (25,559 after the first), 57 minutes in. The router's antenna
check then found 29 violations, and two more rounds of diodes (31, then 7)
each routed again through all twelve iterations. Both rounds ended on the
same two markers, a Metal2 short between a hold buffer's net and a lane's
weight register::

    violation type: Short
        srcs: net:delaynet_173_clk net:u_lane1.g_weight\[7\].weight_register\[17\]
        bbox = (1652.3000, 958.2900) - (1652.5000, 959.0050) on Layer Metal2

The pin short of ``route-01`` is gone.

3. Sign-off
===========

``make signoff`` first stopped at the final step: the stock final report
deletes every obstruction before it writes the DEF and stopped on the ones
that the L-shaped die creates (ODB-1111). Commit bd2097b sets the L after the
report instead, and 5687b4d and 7fff60b mend the abstract for it; ``make
signoff`` was started again at each commit and resumed from the routed
database, since no stage before the final one had changed. The sign-off
command then ran on the final database with ``-j 8``. Every check but DRC
had ended after 49 minutes (LVS last, at 2,921 s). DRC was still running
after 85 minutes when this step had to end, so the run has no verdict.

=============  ==========  ==========================================================
Check          Result      Figure
=============  ==========  ==========================================================
lock, design   pass
bench          pass        15 of 15
coverage       pass        3 of 3
mutants        pass        2 of 2
gatesim        pass        22 of 22 (synthesis and final netlists, three random
                           starts and all ones)
size           pass
equiv, rtl     pass        6 of 6, 7 of 7
structure      pass        7 of 7, one listed latch (the lockup latch)
crossings      fail        87 crossings with no entry (the ring access)
placement      pass
macros, grid   pass
routing        pass
antenna        pass
power, ir      pass        0.08% drop on VDD, 0.07% on VSS (85.2 mW, typical)
parasitics     pass
corners        pass
slack          fail        func setup -1.794 ns (148 of 24,289 endpoints, TNS -61.3);
                           hold -0.128 ns (44 endpoints); shift hold -2.234 ns
                           (85 endpoints) and scan_out[6] output hold -1.183 ns
electrical     fail        slow corner: 103 slew, 112 capacitance, 2 fanout misses
clocks         fail        clock slew at the typical corner 478.6 ps on 86 register
                           clock pins (limit 150 ps)
constrained    pass        19 of 19
exceptions     pass        3 of 3
sdc            pass        23 of 23
lvs            pass        10 of 10
drc            not ended
=============  ==========  ==========================================================

The setup misses run into the banks' enables and the lanes' sums, and the
worst path's slew limit is broken on its way (``u_rls.u_accumulate.phase``
into ``A_MEN`` of the correlation store's bank 3). An excerpt of that path
from sign-off's report (fanout, load in fF, slew, delay, arrival)::

     8   56.0037    0.2936    0.3231    5.1907 v place43651/X (sg13g2_buf_1)
     2  371.5623    2.3866    1.8273    7.0181 ^ _249537_/Y (sg13g2_nor2_2)
     3   32.0434    0.7579    1.0383    8.0564 v _249539_/Y (sg13g2_nand2_1)
     1    2.6351    0.1750    0.2097    8.2661 ^ _249541_/Y (sg13g2_nor2_1)
     4  347.0347    2.1875    1.6076    9.8738 ^ place38606/X (sg13g2_buf_1)
     5   67.5523    0.8102    1.3802   11.2540 v _249646_/Y (sg13g2_inv_1)

The same report shows the clock's path to the launching register: seven
delay buffers of the tree builder (``delaybuf_167_clk`` to
``delaybuf_173_clk``, 1.03 ns) at the root, ahead of the register tree, which
accounts for much of the 3.8 ns insertion delay. The router's two markers
are on the output net of the last one (``delaynet_173_clk``).

The extracted loads are heavier than the global router's estimate, against
which the flow repaired slew and capacitance, so the same pins miss both
checks. The function hold
misses are data inputs of the banks, whose clock arrives later than their
source registers' (3.80 to 4.16 ns against 3.51 to 4.10 ns).

The shift-mode hold misses had two causes in the shift SDC, neither in the
layout. The handshake paths from the ring domain into D pins of main-domain
scan flops were timed, although a scan flop does not capture D while
``scan_en`` is high; and ``scan_out[6]``, which a ring-domain flop drives
since the stitch put the ring flops at the tail of chain 6, was timed against
``clk``. The ring flops' clock arrives 2.8 ns before the main flops', so both
looked like hold misses of a ns or two. Commits a8d8639 and 6195a16 mend
the shift SDC, and the crossing entries of 23f5a14 list the ring access. On this database
with the sign-off parasitics, OpenSTA with the new shift SDC gives a
slow-corner hold of -0.128 ns (TNS -1.70 ns), the banks' data inputs alone,
and ``signoff run --only crossings`` passes (8 of 8).

The project's own checks were run by hand on the final database (``make
check-withdrawn check-layout clock-report check-scan``), since ``make
signoff`` runs them only after the sign-off command. No withdrawn macro is in
the netlist or the GDS. The floorplan check passes on the final database
(52.33% over the L with 1.769 mm2 of cells), and no shape lies in the notch on
any of 36 layers. The clock report repeats the tree's figures (registers 3.51
to 4.10 ns, banks 3.80 to 4.16 ns at the slow corner; ring clock spread
0.013 ns). The chain check passes on the final database and netlist
(eight chains of 1471 or 1472 flops, one lockup latch) and fails on its three
bad inputs. The shift simulation through every chain of the final netlist
was still running when this step ended; ``make check-scan`` was run again on
the same database in the next session (11 minutes) and passed: each of the
eight chains delivered its 84 or 85 marker bits after exactly its stitched
length (1471 or 1472 cycles) at ring-clock offsets of +5 and -5 ns, and the
simulation failed on its three bad inputs (a skipped flop, a missing lockup
latch, test_mode low).

4. Timing ECO
=============

``make eco`` read the final database with the sign-off run's extracted
parasitics and the flow's SDC. Its first start stopped on a variable that
only the flow's platform settings define (commit e2c56d5 runs it in the
flow's environment). The repair then gave the following figures, in the
ECO's own timing with the sign-off parasitics.

=================================  =================  =======================
Figure                             Before             After repair
=================================  =================  =======================
Setup WNS, slow (ns)               -1.794             +0.032
Setup violating endpoints          123                0
Hold WNS, fast (ns)                -0.098             +0.030
Slew, capacitance, fanout misses   37, 96, 22
Cells                                                 20 resized and 31
                                                      buffers (electrical),
                                                      127 resized and 38 pin
                                                      swaps (setup), 183 hold
                                                      buffers
=================================  =================  =======================

The nets of every new, resized or moved cell and the two nets of the
router's markers lost their wires (3,194 nets) and were routed again. The
router went from 6,984 markers after its first iteration to 39 after the
fourth and 2 after the seventh, and was stopped in its ninth, since the
script gave it no end iteration and the step had to end. No ECO database
was written, so none of these figures has been through sign-off. Commit
6472e10 stops the ECO's routing at the flow's twelfth iteration.

5. Not run or open
==================

- The ECO's routed database, its final database and GDS, and a sign-off run
  of the ``eco`` variant.
- Sign-off with the shift SDC of 6195a16 and the crossing entries of 23f5a14
  as a whole run; only the crossings check and an own OpenSTA run on the
  same database were made with them.
- The clock tree's spread (0.60 ns at the slow corner) and its slew at the
  registers (478.6 ps at the typical corner, 86 pins). The trial with
  ``-balance_levels`` changed nothing, and the cause is not found.
- The banks' clock pins are placed on the tree by the tree builder, not
  deliberately for the read path.
- The build of this run predates commits a8d8639, 6195a16 and 23f5a14,
  which change only the mode SDCs and the sign-off configuration. Because the synthesis
  stage's inputs include every SDC, a new ``make`` rebuilds from synthesis.
