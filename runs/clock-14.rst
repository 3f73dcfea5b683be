.. ============================================================================
.. clock-14.rst : the register spread of release 1.1 and its mend
.. ============================================================================

==============================================================
Run clock-14: the register spread of release 1.1 and its mend
==============================================================

1. The listed figures
=====================

``make clock-report`` now fails when a clock figure is past the one listed
for its missed target (commit 49399c7). The listed figures are release
1.0's on its sign-off extraction (run ``clock-10``): the latest register at
3.733 ns and the register spread at 0.616 ns slow and 0.327 ns fast. They
are held in ``CLOCK_CORNERS`` beside the specification's targets. The check
was run on release 1.1's final database (``eco2``) with the parasitics of
run ``release-1.1``, in the build folder of run ``signoff-15``::

    FIGURE slow clk latest register   3.589 ns  target  2.80  MISSED by 0.789, within the listed 3.733
    FIGURE slow clk register spread   1.226 ns  target  0.30  MISSED by 0.926, PAST the listed 0.616 by 0.610
    FIGURE fast clk register spread   0.762 ns  target  0.15  MISSED by 0.612, PAST the listed 0.327 by 0.435
    clock report failed at: slow fast

The report's new bad input, a fast spread held to a target of 1 ps and a
listed figure of 2 ps, runs with every ``make clock-report`` once the
figures pass.

2. Where the spread arises
==========================

``make clock-figures`` was run on each database of run ``signoff-15``:
global route with the flow's estimate, and each variant's final database
with the sign-off command's extraction of it.

=====================================  ========  ========  ========  ========
Figure (ns)                            Global    Base,     ``eco``,  ``eco2``,
                                       route     extracted extracted extracted
=====================================  ========  ========  ========  ========
Latest register, slow                  3.369     3.627     3.589     3.589
Register spread, slow                  0.985     1.314     1.226     1.226
Register spread, typical               0.844     1.029     0.957     0.957
Register spread, fast                  0.747     0.819     0.762     0.762
=====================================  ========  ========  ========  ========

The spread is in the tree that the tree step built. It is already 0.985 ns
at global route, and the extraction of the routed base widens it to 1.314
ns. The first ECO pass's clock edits narrow it, to 1.226 ns, so they are
not its cause. The second pass changes no clock net.

A scratch session grouped the register clock pins of the base's extraction
(slow corner) by the clock gate above them and traced the latest one. The
registers' mean is 2.666 ns. Every branch ends by 3.039 ns except three,
whose registers lie on both sides of a bank:

========================================  =========  ===============  ===============
Gate                                      Registers  Arrivals (ns)    Registers at y
========================================  =========  ===============  ===============
``u_rls.u_accumulate.u_even_gate``        96         3.156 to 3.627   1,126 to 2,014 um
``u_rls.u_accumulate.u_odd_gate``         96         2.659 to 3.272   1,137 to 2,022 um
``u_rls.u_corr_store.g_read[2]``          64         2.646 to 3.097   gate 483 um from
read gate                                                             their centroid
========================================  =========  ===============  ===============

Correlation-store banks 1 and 2 fill y = 1,305 to 1,688 um over x = 0 to
784 um, so the channel south of them and the channel north of them meet
only east of the bank column. The even gate stands at (180, 1708) um, in
the north channel, and its tree reaches the registers of the south channel
through one sg13g2_buf_16 at (281, 1183) um, fed by a wire round the banks'
east end. The latest register's clock path:

::

    delaybuf_90_clk          (410, 1281)   1.607
    clksplit_2               (199, 1716)   2.173
    clkbalance_25            (180, 1712)   2.285
    u_even_gate (slgcp_1)    (180, 1708)   2.500
    clkgatebuf_15            (188, 1708)   2.693
    clkspread_182            (281, 1183)   3.357   (0.66 ns round the banks)
    ...                                    3.627   new_word[20]

The tree step's balance also gave this gate a delay buffer
(``clkbalance_25``), since on placement parasitics, which take every wire
as straight, its branch read early. On the global route it was 0.58 ns
late. Of the changes that the issue names, the ECO's clock edits narrow
the spread, and the root buffer, the 400 um pitch and the gate clusters
left it about as wide at global route as before them (run ``clock-11``).
The effect of global routing without the clock nets' spacing rule on the
spread was not measured.

3. Experiments at global route
==============================

Each experiment started from run ``signoff-15``'s placement (its
checksums equal the record's) in a folder of its own, and was judged after
global routing with the flow's estimate.

============================================  ==========  ==========  ============
Change                                        Slow (ns)   Fast (ns)   Latest, slow
============================================  ==========  ==========  ============
None (run ``signoff-15``)                     0.985       0.747       3.369
Three balance rounds on the global route      0.542       0.502       2.919
Gate copies at banks                          0.719       not         2.914
                                                          measured
Gate copies and three balance rounds          0.611       0.397       2.806
Those, move-up never across a bank            0.729       not         2.924
                                                          measured
Those, and leaves 0.1 ns early delayed        0.734       not         2.924
                                                          measured
============================================  ==========  ==========  ============

- The balance rounds (``clock_branch_balance`` on the global route's
  parasitics, the changed nets routed incrementally, three rounds) took the
  spread from 0.985 to 0.542 ns, but the even gate's far registers stay
  late within their branch (0.33 ns at the fast corner), which no balance
  of the branch as a whole removes.
- The gate copies: before the tree is built, a gate's registers that reach
  each other without crossing a bank form groups, and each group away from
  the gate gets a copy of the gate on the same enable, test enable and
  clock (``clock_gate_clone``). Three gates got a copy: the even gate (32 of
  96 registers), the odd gate (64 of 96) and read gate 2 (10 of 64).
- With both, the latest register came to 2.806 ns and the spread to 0.611
  ns slow. The latest branch is then read gate 2's, whose clock pin the
  tree step's balance had moved to a net south of the banks; the earliest
  registers are stream input stages on the registers' tree (2.195 ns).
  Fast-corner figures of this database come from a scratch session that
  grouped the registers by gate (1.073 to 1.470 ns).
- Keeping the balance's move-up from crossing a bank, and delaying leaves
  early by over 0.1 ns, made the spread wider (0.729 and 0.734 ns) and were
  dropped.
- The rounds oscillate: after the first the spread was 0.881 ns, after the
  second 0.894 ns and after the third 0.611 ns.

Run in the global-route stage's own session, after its global route, any
of these edits left the stock ``repair_design`` stopped with ``[ERROR
EST-0104] inconsistent parasitics state``: with the rounds before the
stock route (commit fcce083), after it by a wrapped ``global_route``
(commit b43480b), with the delay buffers left in place, and with full
routes in place of incremental ones. The balance therefore runs in a
session of its own after the tree step, which writes the tree step's
database again (commit 61e11f7).

4. Not run or checked
=====================

The mend is judged at global route only here; the layout run that follows
it is recorded in its own run record. No experiment went through detailed
routing or extraction, and on release 1.1's tree the extraction read the
spread 0.33 ns wider than the global-route estimate at the slow corner and
0.07 ns wider at the fast corner.
