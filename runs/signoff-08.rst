.. ============================================================================
.. signoff-08.rst : clean checkout of the new flow, stopped in its first ECO pass
.. ============================================================================

================================================================
Run signoff-08: clean checkout, stopped in the first ECO pass
================================================================

1. Run
======

The run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 38007a1 with an empty build folder, on the 14 threads that the
Makefile pins. It is the first whole run of the flow with the fanout trees
of ``grt-08`` and the revised ECO pass of ``eco-08``. It started at 02:23
and was stopped by hand at 07:36, 5 h 13 min in, during the first ECO
pass's first antenna round. The rest of the closure (that round's routing,
up to three more rounds, the final step, the pass's extraction, very likely
a second pass, then the views and the sign-off command) could not have
ended within the working session. The sign-off command never ran, so
``runs/signoff.csv`` and ``signoff/pending`` still carry ``signoff-07``.

The machine was not quiet: a clean-clone CI run and the tree experiments of
``clock-09`` ran beside it at the lowest priority for part of the time, so
the elapsed times below are upper bounds.

2. Base
=======

Placement, the tree and global routing gave exactly the figures of
``grt-08`` (8 threads there, 14 here): setup -1.705 ns on 342 endpoints
before the global-route repair and -0.031 ns on 4 after it, hold -0.035 ns,
overflow 0. Detailed routing depends on the thread count, and the figures
below are this run's.

===========================  =======================================================
Step                         Result
===========================  =======================================================
Synthesis, floorplan         279 s, 114 s
Placement, tree              984 s, 448 s
Global route                 1,798 s; 349 and 13 diodes in its antenna repair
Detailed route               27,717, 6,257, 5,487, 222, 19, 1, 0 markers (44 min)
Route-stage antenna rounds   34 violations and 45 diodes; then 1 net and 1 diode;
                             1 net left (``net41316``)
Route stage in all           5,191 s, 0 markers
Final step and GDS           584 s, 37 s
Extraction of the base       595 s (``signoff run --only parasitics``, passes)
===========================  =======================================================

The net left by the antenna rounds is ``net41316``, the write data bit 52
of the band-2 history pair, at ``u_history2.u_mem_pair.u_bank0.u_sram/A_DIN[52]``
with a cumulative Metal2 ratio of 717.10 against 200. It is the same net at
the same ratio as in ``route-08``, on eight threads, so the geometry does
not depend on the thread count. Run ``antenna-09`` reads it.

3. First ECO pass
=================

The pass's own figures, on sign-off's extraction of the base with
placement estimates on the nets it makes:

==========================================  ====================================
Figure                                      ``signoff-08``, first pass
==========================================  ====================================
Clock mends                                 45 nets split (54 copies), 6
                                            drivers moved, 10 nets left
Start (clock edits made), setup, slow       -2.487 ns (TNS -56.8)
Start, hold, fast                           -0.116 ns
Weak drivers buffered, by round             123, 20, 11, 10, 2, 0
After the repair                            +0.264 ns, hold +0.031 ns
After legalization, estimated again         +0.150 ns (742 nets)
After the second repair                     +0.300 ns, hold +0.031 ns
Nets routed afresh                          373
Router markers by iteration                 10,722, 4,329, 3,838, 1,563, 810,
                                            393, 330, 202, 145, 119, 51, 34, 32
Routing time                                1 h 54 min
First antenna round                         21 nets, 58 diodes; its routing
                                            had 3,104 markers after the first
                                            iteration when the run was stopped
==========================================  ====================================

The ECO's routing is where the run lost its time. The pass on
``signoff-07``'s base ended its routing at 0 markers from 6,147 in the
first iteration, while this one started at 10,722 and ended its twelve
iterations at 32, with the last iterations running on one thread for 12 to
16 minutes each. The 32 markers are 16 shorts and 16 spacing markers at two
places on Metal2. At (1654.5, 944.3), 24 of them lie between ``clk_regs``,
the root net of the register tree, and the nets ``_042856_`` and
``_042854_``, about 30 um from the keep-out at the notch's corner. At
(1469.1, 991.8) they lie between ``_036040_`` and the gated clock of lane
1's weight 8. Why the first iteration found so many more markers than on
``signoff-07``'s base was not read.

4. What is open
===============

- No whole sign-off of the new flow. The next clean-checkout run has the
  tree of ``clock-09``, which no run has routed yet.
- The ECO's routing does not converge in twelve iterations on this base.
- The antenna at a bank's write-data pin survives the flow's rounds (see
  ``antenna-09``).
- The time budget of about 5 h 30 min is not met. This run was at 5 h 13
  min in the first pass's antenna round, where ``signoff-07`` had finished
  its first pass 3 h 57 min after its start.
