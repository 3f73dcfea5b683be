.. ============================================================================
.. clock-17.rst : signoff-16's spread and electrical misses, and their mends
.. ============================================================================

===========================================================================
Run clock-17: signoff-16's register spread and electrical misses, mended
===========================================================================

Every session of this run read the databases and extractions of run
``signoff-16`` (commit 61e11f7) in its build folder. Three scratch copies
of that folder served the tests: one for the tree step's balance, one for
an ECO pass on the base, and one for sessions on single databases. Nothing
of them is committed.

1. Bank inputs over their slew limit
====================================

On the final variant (``eco3``) with the sign-off extraction, the two pins
that failed the electrical check and their drivers read as follows (slow
corner)::

    u_rls.u_corr_store.u_bank3.u_sram/A_DIN[54]  slew 0.619  net net41570
      place41571 sg13g2_buf_1  (435, 2021) -> pin (680, 2054), wire 0.069 pF, driver slew 0.464
    u_rls.u_corr_store.u_bank2.u_sram/A_DIN[47]  slew 0.599  net net41435
      place41436 sg13g2_buf_4  (586, 1276) -> banks 1 and 2, wire 0.239 pF, driver slew 0.405

Both drivers are placement repair buffers whose own slew is well within
the bank's 0.595 ns. The wire to the pin adds the rest. The miss was there
from the first ECO pass's extraction on (``A_DIN[54]`` at 0.6194 ns), and
the three passes left it. ``repair_design`` in a session on that database
and extraction reported the two pins and changed neither::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
    u_rls.u_corr_store.u_bank3.u_sram/A_DIN[54] 0.619362
    u_rls.u_corr_store.u_bank2.u_sram/A_DIN[47] 0.598686

The resizer judges the wire by its own model, in which these drivers are
fast enough. Each ECO pass now gives every bank input whose slew exceeds
95% of its Liberty limit at the slow or the fast corner a sg13g2_buf_4
beside the pin (``eco_bank_input_repair``), before the repairs and again
before routing. In the test pass of section 3 it buffered both pins, at
0.590 and 0.620 ns as that session read them, and the pass's extraction
has no bank input among the pins over their limit.

2. The register spread
======================

The clock edits of the first ECO pass (a gate buffer and 35 split nets)
repeat the tree step's own mends on a tree that the balance has already
set, and widened the spread. They are no longer made on the routed tree.

The latest branches on the base's extraction (slow corner) are late
because of the tree above them, not inside them:

=============================================  =========  ========  =========
Gate                                           Gate CLK   Register  Fed by
                                               (ns)       mean (ns)
=============================================  =========  ========  =========
``u_rls.u_accumulate.u_word_gate``             2.193      2.846     ``delaybuf_66``, below ``delaybuf_67``
``u_rls.u_corr_store.g_read[2].u_read_gate``   2.117      2.838     ``delaybuf_67``
``u_rls.u_corr_store.g_read[1].u_read_gate``   2.129      2.829     ``clkbalance_47``, below ``delaybuf_67``
``u_rls.u_accumulate.u_store_gate``            1.951      2.798     ``delaybuf_67``
=============================================  =========  ========  =========

Read gate 1 had been given a delay buffer by the balance on the global
route, where it read early. The balance moves a gate by its branch's mean
at the slow corner, and the spread is set by the extremes at both corners.

The new balance (``clock_branch_window``) takes the arrivals of the
registers under no clock gate as a window at each corner. A gate whose
registers leave the window at either corner is moved up the tree, or
given delay buffers, whichever leaves the least excess summed over both
corners. Run on the base's extraction in a scratch session, it read::

    Window of the free registers at slow: 2.266 to 2.694 ns, delay buffer 0.138 ns
    Window of the free registers at fast: 1.033 to 1.255 ns, delay buffer 0.052 ns
    Gate u_rls.u_accumulate.u_word_gate.u_gate: excess 0.244 ns; clock pin from delaynet_66_clk to delaynet_67_clk, excess 0.000 ns
    Gate u_rls.u_corr_store.g_read\[2\].u_read_gate.u_gate: excess 0.232 ns; clock pin from delaynet_67_clk to clknet_3_2_0_clk, excess 0.000 ns
    Gated branches held in the window: 13 moved up the tree (3 delay buffers removed), 3 delayed by 3 buffers

In the tree step's own session on a global route, on the same tree before
its balance, the rounds read as follows. A round judges its moves on the
arrivals before them, and a moved pin's new wire made some branches later
than foreseen, so the rounds do not converge. The session now writes the
database only after a round that narrows the spread, so round 2 stands.

=================  ==========  ==========
Global route       Slow (ns)   Fast (ns)
=================  ==========  ==========
Before the balance 0.719       0.405
Round 1            0.782       0.516
Round 2 (kept)     0.490       0.344
Round 3            0.610       0.413
Round 4            0.705       0.485
=================  ==========  ==========

The old balance's three rounds had ended at 0.611 ns (slow) on the same
tree.

3. A test ECO pass on signoff-16's base
=======================================

The first ECO pass ran with the window balance on the extraction in place
of the clock edits, and with the bank input buffers, on ``signoff-16``'s
base and its extraction, on 7 threads (commit 341c416's ``eco.tcl``). Its
extraction was judged as the closure judges it, and ``make clock-figures``
ran on it.

=====================================  =========  ============  ===========
Figure                                 Listed     ``signoff-16``  Test pass
                                                  final
=====================================  =========  ============  ===========
Latest register, slow (ns)             3.733      2.932         2.776
Register spread, slow (ns)             0.616      0.700         0.515
Register spread, fast (ns)             0.327      0.371         0.238
Setup slack (ns)                                  +0.166        +0.057
Hold slack (ns)                                   +0.005        +0.016
=====================================  =========  ============  ===========

The latest register meets the specification's 2.8 ns. The slack, antenna
and clock checks passed (clocks 16 of 16). The electrical check failed on
16 pins at the slow corner, none of them a bank input::

    fanout48202/A                           2.507400    2.678573   -0.171172 (VIOLATED)
    ANTENNA_278/A                           2.507400    2.678567   -0.171167 (VIOLATED)
    u_rls.u_corr_store.g_read[1].held[7]$_DFF_P_/SCE    2.507400    2.632184   -0.124784 (VIOLATED)
    fanout48204/X                           2.507400    2.632121   -0.124721 (VIOLATED)

The net is part of the scan-enable tree. On the base it is driven by a
sg13g2_buf_16 with 8 register loads and 9 antenna diodes that the base's
antenna repair added. The resizer counts the diodes as loads, found it
and 12 other such nets over the fanout of 8, and split them with
sg13g2_buf_1 cells (``[INFO RSZ-0035] Found 13 fanout violations``). One of
them, ``fanout48204``, drives 418 fF from below correlation-store bank 1
to above it. Sign-off counts diodes as capacitance and not as fanout, so
these nets were within the limit. The ECO now keeps such nets from
``repair_design``. In a session on the base's extraction it then found 2
fanout violations instead of 13. The run ``signoff-17`` routes that
mend first; the test pass was not run again.

4. Not run
==========

The window balance's effect on the base's extraction, with the tree step
changed, is measured only in run ``signoff-17``. The ECO test ran on
7 threads, not the 14 that ``make signoff`` pins, so its figures are not
those that run gives.
