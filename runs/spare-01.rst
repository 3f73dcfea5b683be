.. ============================================================================
.. spare-01.rst : spare cells through placement and the clock tree
.. ============================================================================

==============================================================
Run spare-01: spare cells through placement and the clock tree
==============================================================

1. What was run
===============

The spare clusters of the specification (section 12.7) were placed on
release 1.0's synthesized netlist, and the flow was run from the floorplan
through the clock tree stage in ``build/flow`` of the change's own build
folder. The site table was written
first by ``make spare-sites`` from release 1.0's globally placed database
(``3_3_place_gp.odb``, sha256 3b1e2d5e06ede375...), in 18 s. The following
table gives the steps.

=====================================  ===========  ======================================================
Step                                   Threads      Result
=====================================  ===========  ======================================================
``make place`` (first attempt)         8            floorplan and global placement as below; detailed
                                                    placement stopped with ODB-0372 (section 3)
``make place-global``                  4            floorplan 109 s, global placement stages 772 s;
                                                    check_setup clean after the spares and after global
                                                    placement, banks legal, notch empty
``signoff run ... --early``            command's    SIGNOFF PARTIAL, 4 passed (lock, exceptions,
on ``3_3_place_gp.odb``                own          constrained 19 of 19, sdc 23 of 23), 55,444 timed
                                                    endpoints, in ``build/early_try``
``make place`` (resizing and           4            passed, 396 s, with pin swaps left out of the
detailed placement only)                            placement's repair
``make spare-list`` on the             2            PASS on each: 1,333 cells in 43 clusters, the three
floorplan, global and detailed                      lists equal; the bad case failed with its three
placement                                           faults each time
``make check-floorplan``               4            pass
``make cts`` (first attempt)           4            stopped in the stitching with FLW-0709 (section 4)
``make cts``                           4            passed, 560 s (section 4)
``make spare-list`` on the tree        2            PASS, the list equal to the floorplan's
``make check-scan`` on ``4_cts.odb``   1 each       Scan tests: PASS (section 5)
=====================================  ===========  ======================================================

The spares were added at the power grid step with 43 clusters, 1,333
cells, 17,866 um2 and 344 tie nets, and the lists of the floorplan, the
three placement steps and the clock tree give every spare at the same
corner and orientation. A session on the global and detailed placement and
on the tree found every tie net still dont_touch with its planned loads and
1,247 dont_touch spare cells. The 86 spare flops were on ``clk`` before the
tree and on 46 of its leaf nets after it, each driven by an
``sg13g2_buf_16``, and the tree builder stopped on none of them.

2. Placement against release 1.0
================================

The following table compares the placement with that of release 1.0 (the
logs of its build), before and after the placement's setup repair.

=============================================  ================  ================
Figure                                         Release 1.0       spare-01
=============================================  ================  ================
Instances area in global placement (um2)       2,685,806         2,703,672
Global placement, reverted to (iteration,      465, 0.166        490, 0.128
overflow)
HPWL at the end of global placement (um)       5,706,463         5,702,901
Setup before repair, slow (WNS, TNS)           -0.681, -4.295    -1.092, -31.326
Setup after repair, slow (WNS, TNS)            +0.053, 0.000     +0.037, 0.000
Hold before the tree, fast (WNS)               -0.271            -0.273
Utilization over the L, with tree allowance    not measured      53.06%
=============================================  ================  ================

Both global placements ended on the placer's divergence revert
(GPL-0999). The two ``make place`` attempts on 8 and 4 threads gave the
same figures before repair.

3. Detailed placement stopped on a pin swap
===========================================

The first attempt stopped in the placement's setup repair::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [ERROR ODB-0372] Attempt to disconnect iterm _212985_/A1 of dont_touch net fanout_tree_42_7_net

``_212985_`` is an ``sg13g2_o21ai_1`` whose A1 is on a fanout tree net,
which stays dont_touch through placement, and whose A2 is not. The
resizer's pin swap exchanged the two without regard to the dont_touch net.
The release's placement did not meet such a swap. The placement's repair
now runs with ``-skip_pin_swap``, and the second attempt passed with the
figures of section 2.

4. Clock tree
=============

The first attempt at the clock tree stage stopped in the stitching::

    Spare flops left off the chains: 86
    [ERROR FLW-0709] Chain 6 would end on synchronizer first stage u_ring_reset.stage1$_DFF_PN0_

The stitching picked the shortest of eight orders for chain 6, and the
shortest reversed the ring-domain path, which puts each first stage after
its second. Orders that end on a first stage are now left out. The next
shortest then put the ring-domain flops ahead of the main-domain flops,
against the specification (section 10), so the ring-domain path now always
goes last. The second attempt stitched chain 6 from main-domain to
ring-domain flops through ``scan_lockup_6``, ending on
``u_ring_node.request_write_data[12]`` where release 1.0's chain ended on
``u_ring_cdc.response_read_data[14]``. The following table compares the
stage's own figures with release 1.0's (placement parasitics).

============================================  ============  ============
Figure                                        Release 1.0   spare-01
============================================  ============  ============
Registers' mean clock arrival, slow (ns)      3.290         3.127
Gated branches moved up, delayed              75, 15        73, 16
Setup after the stage's repair, slow (ns)     +0.110        +0.088
Hold endpoints found, hold buffers inserted   302, 291      457, 444
============================================  ============  ============

5. Scan and spare checks
========================

``make check-scan`` on the tree's database passed with all ten of its
results, one thread for each session::

    ok    chain check on the database passes
    ok    chain check on the netlist passes
    ok    chain check on scan_spare_on_chain fails: FAIL spare flop spare_c01_sdfrbpq_0 SCD is not tied low
    ok    shift simulation passes
    ok    shift simulation on scan_no_lockup fails: FAIL chain 6: marker after 1470 cycles, 1471 expected; 0 of 86 bits wrong
    Scan tests: PASS

The other bad inputs (a skipped flop, a chain that ends on a first stage,
a missing lockup latch, ``test_mode`` low) failed as before. The stitching
report gives 11,770 scan flops on the chains, one lockup latch and 86
spare flops off the chains.

The scan chain check and the spare check were also run on release 1.0's
final database (``eco2``) with the spares added by ``flow/spares.tcl`` in
the same session, one thread each. The chain check passed with 11,770 flops on
the chains and 86 spare flops and 129 spare scan enables counted apart. It
failed on each of its four bad cases, the new spare flop on chain 3
included (2 faults). The spare check passed, and failed on its bad case
with exactly its three faults.

6. Not run
==========

Routing and sign-off were not run with the spares, so equivalence, LVS,
DRC, timing with extracted parasitics and the views are not shown. The
sign-off configuration's crossing entry for the end of chain 6 names
``u_ring_cdc.response_read_data[14]``, which no longer ends the chain,
and the crossing check was not run on this layout. The committed ``flow/spares.tcl`` differs from the one
of this run only in its message numbers.
