.. ============================================================================
.. signoff-17.rst : layout with the window balance and the bank input buffers
.. ============================================================================

============================================================================
Run signoff-17: layout with the window balance and the bank input buffers
============================================================================

1. Runs
=======

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
341c416 with an empty build folder, on the 14 pinned threads of an AMD EPYC
machine with 15 cores, from 22:46 on 2026-12-24. During its base routing the
clone was moved on to commit 4f79d29, which keeps nets that are over the
fanout limit only by their antenna diodes from the ECO's ``repair_design``
(run ``clock-17``, section 3). That commit changes ``flow/eco.tcl`` and the
specification, and no stage before the ECO reads either, so every stage
that had run was up to date by content.

A second build ran beside it, started at the same minute and at the same
priority: ``make closure NUM_CORES=14`` and ``make views`` from a fresh
clone of 341c416 at another path with an empty build folder, moved on to
4f79d29 at the same point. Its comparison and its own ``make signoff`` are
in run ``repeat-17``.

The stages took the following times, with the second build beside them.

=================  ========
Stage              Time
=================  ========
synth              114 s
floorplan          52 s
place              705 s
cts (with the      668 s
balance session)
grt                552 s
route              3,417 s
final, gds         486 s
extract-base       392 s
eco (pass 1)       1,758 s
eco-final          398 s
extract-eco        576 s
views              1,221 s
=================  ========

2. Clock tree and ECO
=====================

The balance session on the global route kept its second round, as in the
test of run ``clock-17``::

    Register clock arrivals of clk, before the balance (slow, global route): 11736 pins, 2.196 to 2.914 ns, mean 2.460, spread 0.719
    Register clock arrivals of clk, after balance round 2 (slow, global route): 11736 pins, 2.196 to 2.686 ns, mean 2.468, spread 0.490
    Register clock arrivals of clk, after balance round 2 (fast, global route): 11736 pins, 1.075 to 1.419 ns, mean 1.197, spread 0.344
    Round 2 kept

On the base's extraction the window was already narrow, and the first ECO
pass changed five gates::

    Window of the free registers at slow: 2.256 to 2.679 ns, delay buffer 0.133 ns
    Window of the free registers at fast: 1.034 to 1.264 ns, delay buffer 0.052 ns
    Gate u_rls.u_accumulate.u_word_gate.u_gate: excess 0.047 ns; clock pin from delaynet_66_clk to delaynet_67_clk, excess 0.000 ns
    Gated branches held in the window: 2 moved up the tree (0 delay buffers removed), 3 delayed by 3 buffers

The pass buffered five bank inputs (the worst ``u_rls.u_corr_store.u_bank3
.u_sram/A_DIN[54]`` at 0.660 ns on the base) and kept 22 diode-counted nets
from ``repair_design``, which then found one slew and two fanout
violations. Its extraction passed the slack, electrical, antenna and
clock checks (setup +0.190 ns, hold +0.003 ns, worst bank input
``u_bank2.u_sram/A_DIN[61]`` at 0.561 ns), so the closure took ``eco`` as
the final variant::

    closure: the first ECO pass passes, eco is the final variant

``make clock-figures`` on the global route (the flow's estimate) and on
each extraction:

=====================================  ========  ========  ========  ========  ============
Figure (ns)                            Listed    Global    Base,     ``eco``,  ``signoff-16``
                                                 route     extracted extracted final
=====================================  ========  ========  ========  ========  ============
Latest register, slow                  3.733     2.751     2.727     2.672     2.932
Register spread, slow                  0.616     0.527     0.475     0.423     0.700
Register spread, typical                         0.341     0.302     0.302
Register spread, fast                  0.327     0.277     0.238     0.232     0.371
=====================================  ========  ========  ========  ========  ============

The latest register now meets the specification's 2.8 ns. The spread
still misses 0.30 and 0.15 ns, and is within the listed figures at both
corners.

3. Verdict
==========

The sign-off command on the final variant ``eco`` gave::

  SIGNOFF PASS grodno_pimc: 30 passed; not applicable: frozen, levels, faults, record

with setup +0.190 ns and hold +0.003 ns (both at their worst over corners
and modes), 84.59 mW and 1.793 mm2 of cells. The record check wrote 17
figures to ``runs/signoff.csv``. Every own check passed, and
``record-checksums`` wrote the stage checksums of 13 results to
``runs/stage_checksums.txt``. ``make clock-report`` on the sign-off
extraction::

  FIGURE slow clk latest register   2.672 ns  target  2.80  met
  FIGURE slow clk register spread   0.423 ns  target  0.30  MISSED by 0.123, within the listed 0.616
  FIGURE fast clk register spread   0.232 ns  target  0.15  MISSED by 0.082, within the listed 0.327

The make ended at 02:25 without a failed target.

Hold is met by 3 ps at the fast corner, less than release 1.1's 7 ps.
