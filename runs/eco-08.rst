.. ============================================================================
.. eco-08.rst : the revised ECO pass tried on signoff-07's base
.. ============================================================================

===========================================================
Run eco-08: the revised ECO pass tried on signoff-07's base
===========================================================

1. Run
======

Run ``eco-07`` found why the ECO passes of ``signoff-07`` estimated their
result 0.5 and 0.4 ns better than sign-off's extraction of it. Commit
341b7f5 changes ``flow/eco.tcl`` on four of those causes:

- The clock edits' nets are estimated from placement again after the
  extraction is read, since ``read_spef`` had left them with no wire.
- The repair aims at a setup margin of 0.3 ns in place of 0.02 ns, which
  covers the 0.28 ns that ``eco-07`` measured on the worst path.
- After the repair, the new and moved cells are legalized, every net of
  theirs is estimated again, and the repair runs once more. A net that is
  estimated by itself changes no delay until ``sta::delays_invalid`` is
  called, which a trial on a placed database showed.
- The antenna rounds use the flow's ratio margin of 20%, up to four rounds,
  and every net that gets a diode is routed afresh.

The pass was run as ``make eco ECO_FROM=base ECO_VARIANT=eco`` on six
threads in a scratch build holding a copy of ``signoff-07``'s databases and
its extraction of the base, so its input is exactly that of ``signoff-07``'s
first pass. Its extraction was then judged by ``make extract-eco``
(``signoff run --only parasitics,slack,electrical,antenna,clocks``, six
threads). The version that ran counted new diodes by instance name and
found none in either round, so no net was routed afresh (the commit counts
them by net instead, which has not run yet).

2. Result
=========

The pass's own figures and sign-off's figures of its extraction are given
in the following table, against ``signoff-07``'s first pass.

==============================================  ===========================  ===========================
Figure                                          ``signoff-07``, first pass   ``eco-08``
==============================================  ===========================  ===========================
Start (clock edits made), setup, slow           -2.672 ns                    -2.611 ns
Start, hold, fast                               -0.234 ns                    -0.130 ns
Weak drivers buffered, by round                 157, 14, 11, 10, 4, 0        158, 14, 8, 8, 0
After the repair, setup (own estimate)          +0.070 ns                    +0.300 ns
After legalization, estimated again             not timed                    +0.262 ns (755 nets)
After the second repair                         not run                      +0.300 ns
Nets routed afresh                              403                          372
Router markers at the end                       0                            0
Antenna rounds (violations, diodes)             16, 31; 1, 9                 21, 48; 1, 9; then 0
Sign-off, setup, func, slow                     -0.455 ns                    -0.059 ns, 1 endpoint
Sign-off, recovery, shift, slow                 not measured                 passes (shift setup +0.102 ns)
Sign-off, hold, fast (typical)                  -0.087 ns                    -0.081 ns on 4 endpoints (-0.026 ns on 1)
Sign-off, electrical                            not measured                 passes
Sign-off, antenna                               not measured                 passes
Sign-off, clocks                                not measured                 passes
Time of the pass, with its final step           71 min on 14 threads         128 min on 6 threads
==============================================  ===========================  ===========================

Sign-off's lines on the misses are:

.. code-block:: text

   setup/func/slow_1p08V_125C fail -0.059136 ns (at least 0),
     u_lane3.at_edge[12]$_DFF_PN0_/Q to u_lane3.g_four.weight_q[5]$_DFF_P_/D;
     1 of 24285 endpoints miss
   hold/func/fast_1p32V_m40C fail -0.080656 ns (at least 0),
     u_lane2.g_weight[6].weight_register[14]$_DFF_PN0_/Q to
     u_lane3.g_weight[12].weight_register[14]$_DFF_PN0_/SCD; 4 of 24279 endpoints miss

Electrical and antenna report only their pending rows (``nothing fails
under the pending row``). One pass now leaves 0.06 ns of setup and 0.08 ns
of hold on a handful of endpoints, where ``signoff-07`` left 0.40 ns,
recovery, a capacitance and two antenna misses after two passes. The
estimate still reads 0.36 ns better than the extraction, more than the
margin. The hold miss is a scan path between two lanes' weight registers,
which the pass estimated at +0.032 ns.

3. Not checked
==============

The pass ran on ``signoff-07``'s base, not on the base with fanout trees
(``grt-08``). Neither the second pass nor the whole sign-off ran on it, and
the counting of new diodes by net has not run. Why the estimate is still
0.36 ns short was not read.
