.. ============================================================================
.. grt-04.rst : clock tree mends judged at global route
.. ============================================================================

===================================================
Run grt-04: clock tree mends judged at global route
===================================================

1. Change
=========

Commit 8ca4d4c adds two mends to the step after the tree
(``flow/clock_split.tcl``, called from ``flow/post_cts.tcl``), each from a
cause read in ``signoff-03``:

- A clock gate whose output net reaches a sink more than 100 um away gets a
  ``sg13g2_buf_16`` beside it. In ``signoff-03`` one gate (the correlation
  store's ``g_read[2]`` read gate) stood 437 um from the root buffer of its
  branch; its output had a slew of 712 ps and 0.50 ns of delay at the slow
  corner, and made the port register behind it 0.79 ns later than the mean.
- A tree net whose pins span more than 400 um (half-perimeter) has its sinks
  cut in two across the longer side until each group spans at most 400 um;
  each group away from the driver gets a copy of the driver, fed from its
  input, while that input's fanout stays within 8. In ``signoff-03`` every
  register clock pin over the slew limit hung on a tree net spanning 637 to
  1,577 um.

The run is ``make grt`` on four threads in a separate clone at commit
ae02d19, starting from ``signoff-03``'s placed database (its synthesis,
floorplan and placement stages copied, with their stamps), so that only the
tree and global routing ran again. It was stopped after global routing.

2. Result
=========

The clock step split 116 nets (121 copies, 33 drivers moved to their group),
buffered one clock gate, and as before split 24 nets at a bank and copied 3
buffers for fanout. The following table compares the flow's own figures with
``signoff-03``'s at the same stages (slow-corner setup, fast-corner hold,
estimated parasitics).

====================================  =============  =============
Figure                                signoff-03     grt-04
====================================  =============  =============
Tree: setup WNS after repair (ns)     -0.219         -0.226
Tree: hold buffers                    992            1,107
Global route: setup WNS before        -2.175         -1.554
repair (ns)
Global route: setup WNS after         -0.011         -0.047
repair (ns)
Global route: hold WNS after          +0.050         +0.007
repair (ns)
Global route: overflow                0              0
Metal2 usage                          48.0%          48.1%
Register clock pins over 150 ps       12             0
(typical corner, global-route
estimate)
Worst register clock pin slew         438 ps         148 ps (a clock
(typical corner, global-route                        gate's clock pin)
estimate)
====================================  =============  =============

The clock pin figures come from the same script on both databases
(``5_1_grt.odb``, ``estimate_parasitics -global_routing`` with the flow's
fitted layer parasitics, typical Liberty, the functional SDC); the script
was run by hand and is not committed. At sign-off, ``signoff-03`` had 14
pins over the limit with a worst of 363 ps on the extracted routes, so the
estimate is close for the worst net but not a sign-off figure.

Hold repair at global route stopped at +0.007 ns against its 0.05 ns margin
(RSZ-0064: it could not repair every hold check within the margin), where
``signoff-03`` reached the margin. Detailed routing and sign-off were not
run; the next full run will show whether the mends hold on routed wires.

3. Bank clock lead, tried on this run's tree
=============================================

Sign-off's extraction of ``signoff-03`` gives the banks' read paths 0.31 to
0.88 ns of slack at the slow corner, their inputs' setup 3.30 to 5.59 ns and
their inputs' hold -0.16 to +0.13 ns (a script run by hand on the final
database, not committed). An earlier bank clock gains on the read path and
on the inputs' hold. ``clock_bank_lead`` (``flow/clock_split.tcl``, commit
after this run) moves each bank's clock pin up its chain of delay buffers to
the last net that arrives 0.4 ns before the registers' mean. Tried by hand on
this run's tree (``4_cts.odb``, slow corner, placement parasitics), it moved
all eight banks from 3.46 to 3.87 ns to 3.09 to 3.16 ns against a register
mean of 3.547 ns, and removed 30 delay buffers. ``flow/post_cts.tcl`` now
calls it after the clock mends, ahead of timing repair; no run of the flow
has used it yet.
