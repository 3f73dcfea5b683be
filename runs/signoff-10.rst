.. ============================================================================
.. signoff-10.rst : clean checkout with the clock-09 tree, whole run
.. ============================================================================

================================================================
Run signoff-10: clean checkout with the clock-09 tree, whole run
================================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit b2708d3
with an empty build folder, on the 14 threads that the Makefile pins, on a
quiet machine. It is the first whole run with the clock tree of
``clock-09``. It ran 2 h 46 min (9,975 s) and ended with the second ECO
pass (variant ``eco2``) as the final variant. ``runs/signoff.csv`` holds
its figures.

Verdict of the sign-off command, its last line::

  SIGNOFF FAIL grodno_pimc (not signed off): 27 passed; failed: antenna,
  slack; open: electrical; not applicable: frozen, levels, faults, record

``slack`` and ``antenna`` fail only on their pending rows, which the
command reports as "nothing fails under the pending row ... remove the
row": nothing under them fails any more. The rows are removed in the
commit that records this run. The one open check is ``electrical``.

2. Stage times
==============

==================  ======  ==================  ======
Stage               s       Stage               s
==================  ======  ==================  ======
synth               96      eco (pass 1)        1,470
floorplan           31      eco-final           348
place               463     extract-eco         510
cts                 220     eco2 (pass 2)       1,026
grt                 511     eco-final           314
route               1,882   views               about 450
final, gds          368     sign-off and own    the rest
extract-base        306
==================  ======  ==================  ======

The stage times are about half of ``signoff-08``'s, which ran beside other
work; the two runs are not compared on time.

3. ECO passes
=============

=======================================  ==============================  ==============================
Figure (the pass's own log)              Pass 1 (on the base)            Pass 2 (on pass 1)
=======================================  ==============================  ==============================
Start, setup slow / hold fast            -2.226 ns (TNS -38.3) / -0.067  +0.092 ns / -0.046 ns
Weak drivers buffered, by round          102, 10, 4, 4, 2, 2, 0          3, 0
After the second repair                  +0.300 / +0.031 ns              +0.305 / +0.030 ns
Nets routed afresh                       333                             146
Router markers by iteration              4,784, 1,289, 1,110, 63, 11,    1,707, 662, 626, 20, 3, 3, 0
                                         11, 0
Antenna round                            8 nets, then 623 ... 0 markers  3 nets, then 196 ... 0 markers
=======================================  ==============================  ==============================

Pass 1's extraction (``extract-eco``) gave setup +0.092 ns, hold -0.046 ns
at the fast corner on 16 endpoints (worst
``u_power_meter.magnitude[6]`` to ``u_rls.u_accumulate.operand[335]``'s
scan input), the same two capacitance pins, and one antenna fail, so the
closure ran the second pass.

4. Result at sign-off (variant eco2)
====================================

- Setup +0.222 ns, hold +0.006 ns (the command's figures
  ``setup_slack_ns`` and ``hold_slack_ns``); the slack check has no failing
  item in either mode.
- Antenna: no failing item.
- Electrical, open: ``place39458/X`` drives 350.7 fF at the slow corner and
  316.3 fF at the typical corner, ``place43702/X`` 309.3 fF at the slow
  corner, against 300 fF, in both modes. Both are cells of placement
  repair. Why the ECO's ``repair_design`` left them over the limit was not
  read.
- Routing, DRC, LVS, IR, clocks, power, corners, equivalence to RTL and the
  other checks pass; the project's own checks (memory, four-state on RTL
  and gates, layout, scan, clock report, mutant proofs) pass.

5. What is open
===============

- The two capacitance pins. The run's database was not read further in
  this session.
- The README's targets table still gives ``signoff-07`` for the rows that
  this record does not give figures for.
- The bank-pin buffer of ``antenna-09`` is not in the flow; this run's
  antenna rounds ended clean without it.
