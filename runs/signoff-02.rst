.. ============================================================================
.. signoff-02.rst : timing ECO on signoff-01's database, and its sign-off
.. ============================================================================

=====================================================
Run signoff-02: timing ECO on signoff-01, sign-off
=====================================================

1. Change
=========

The run is ``make eco`` in the clone of ``signoff-01``, on that run's routed
database and its sign-off parasitics, at commit 3bfaeb9, followed by
``signoff run signoff/grodno_pimc.toml -j 6 -D variant=eco`` on the ECO's
final database. Against the ECO attempt recorded in ``signoff-01`` it has
two changes: the detailed router stops at the flow's end iteration (12), and
the ECO starts from the filled database instead of the final one, because
the final step stopped on the L-shaped die's notch obstructions (ODB-1111)
when the ECO had read the final database. That first complete ECO had
routed to 0 markers in the same way before its final step stopped.

2. ECO
======

The repair read the sign-off extraction and gave the following figures in
the ECO's own timing.

=================================  =================  =======================
Figure                             Before             After repair
=================================  =================  =======================
Setup WNS, slow (ns)               -1.794             +0.032
Setup TNS, slow (ns)               -61.300            0
Hold WNS, fast (ns)                -0.098             +0.030
Slew, capacitance, fanout misses   37, 96, 22
Cells                                                 20 resized and 32
                                                      buffers (electrical),
                                                      127 resized (setup),
                                                      183 hold buffers
=================================  =================  =======================

The nets of every new, resized or moved cell and the two nets of the
router's markers were routed again (3,194 nets). Detailed routing went from
6,825 markers after its first iteration to 1,516, 1,456, 102, 19 and 0 at the
sixth, in 30 minutes; the whole ECO took 43 minutes and the final step and
GDS 12 more.

3. Sign-off
===========

=============  ==========  ==========================================================
Check          Result      Figure
=============  ==========  ==========================================================
lock, design   pass
bench          pass        15 of 15
coverage       pass        3 of 3
mutants        pass        2 of 2
gatesim        pass        22 of 22
size           pass
equiv          pass        6 of 6
rtl            fail        5 of 6: 4,236 registers' next states differ from the
                           RTL; see below
structure      pass        7 of 7
crossings      pass        8 of 8
placement      pass
macros, grid   pass
routing        pass        6 of 6
antenna        fail        22 nets over the ratio (worst 284 against 200, Metal4)
power, ir      pass
parasitics     pass
corners        pass
slack          fail        func setup -1.945 ns (83 of 24,289 endpoints, TNS
                           -31.6 ns); hold -0.014 ns at the fast corner (1 endpoint)
electrical     fail        slow corner: 23 slew, 85 capacitance, 2 fanout misses
clocks         pending     see (1)
constrained    pass        19 of 19
exceptions     pass        3 of 3
sdc            pass        23 of 23
lvs            pass        10 of 10
drc            pending     see (1)
=============  ==========  ==========================================================

(1) Not reported when this record was written, 3 h 15 min into the
command: two of its DRC decks were still running, and its log had printed
no line for the clock checks yet.

Three faults of the ECO script account for the misses, and commit 4863ef8
mends the first two; the mended script has not been run on a routed database
yet.

- The nets that the repair made had no parasitics at all: the script read
  the extraction without estimating first, so new nets had no wire load
  (EST-0027 in its log). Its fanout repair drove 247 and 249 fF with new
  ``sg13g2_buf_1`` cells (``fanout48382``, ``fanout48372``; 1.27 ns each),
  which made the worst setup path, ``u_snapshot.iso_select[0]`` to
  ``u_rls.u_solver.weights[282]``. With an estimate of every net before the
  extraction is read, the same repair, run outside the flow on the same
  inputs, ends at -0.017 ns setup and +0.030 ns hold with 119 hold buffers
  and larger fanout buffers.
- The ECO routed without the flow's antenna rounds, so 22 rerouted nets
  break the antenna rule.
- The ECO does not touch the clock tree, so the two tree buffers with a
  fanout of 16 stay. The flow's new tree step (``flow/clock_split.tcl``)
  copies them in the next full run.

The ``rtl`` check, which passed 7 of 7 on the base netlist of
``signoff-01``, failed here: six register groups (``u_frame.armed_slot``,
``u_frame.moved_slot``, ``u_power_meter.frame_valid``,
``u_power_meter.path``, ``rls_status``, ``u_rls.subwindows``) differ, 150
RTL registers and 55 netlist registers have no partner, and 4,230 more
registers are unmatched. The netlist was not changed by the ECO beyond
buffers and sizes, and ``equiv`` (final netlist to synthesis) passes 6 of 6.
Its work folder holds a second reading of the RTL (``read_slang-optimised``,
with an empty log) that ``signoff-01``'s did not. The cause was not found in
this session.
