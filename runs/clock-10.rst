.. ============================================================================
.. clock-10.rst : release 1.0's clock tree on its sign-off extraction
.. ============================================================================

=================================================================
Run clock-10: release 1.0's clock tree on its sign-off extraction
=================================================================

1. Clock report on the extraction
=================================

``make clock-report`` now reads the sign-off command's extraction of the
final database, one OpenROAD session a corner as sign-off does: that
corner's Liberty, its SPEF from the command's ``parasitics/`` folder and
the functional SDC, with propagated clocks. It fails when a corner's SPEF
is missing or when any clock net with a load has no parasitics in it, and
it prints the latest register clock pin and the spread of ``clk`` at every
corner against the specification's targets (section 12.6), which the
Makefile holds in one place (``CLOCK_CORNERS``). A missed target is a
``MISSED`` line, and the report does not fail on it. The earlier report
estimated every net from placement, in one session for both corners.

The report was run on release 1.0's final database (``eco2/6_final.odb``
of the release build) with the SPEF of run ``release-1.0``::

    make clock-report NUM_CORES=1 CLOCK_DB=.../eco2/6_final.odb \
        CLOCK_PARASITICS=.../signoff/grodno_pimc/parasitics CLOCK_OUT=build/checks/clock_rel11

    Clock nets:  3361, every one annotated
    Clock nets without a load, not timed: 9 (clknet_leaf_13_clk, ..., clkspread_66_net)
    clk       registers   11648     3.117     3.405     3.733     0.616  u_lane0.at_edge[2]$_DFF_PN0_/CLK, u_rls.u_accumulate.new_low[27]$_DFF_P_/CLK
    FIGURE slow clk latest register   3.733 ns  target  2.80  MISSED by 0.933
    FIGURE slow clk register spread   0.616 ns  target  0.30  MISSED by 0.316
    FIGURE fast clk register spread   0.327 ns  target  0.15  MISSED by 0.177

The figures are compared in the following table with the earlier report's
on the same database (placement parasitics).

============================  ======  ==========  ==========  ============
Figure (ns)                   Target  Extraction  Placement   Sign-off
============================  ======  ==========  ==========  ============
Latest register, slow         2.8     3.733       3.509
Register spread, slow         0.30    0.616       0.454
Register mean, slow                   3.405       3.327       3.243 (no
                                                              derate)
Latest register, typical              2.406
Register spread, typical              0.430
Latest register, fast                 1.639       1.552
Register spread, fast         0.15    0.327       0.180
Banks, slow                           2.840 to    2.819 to
                                      2.974       2.887
============================  ======  ==========  ==========  ============

The report's mean at the slow corner, 3.405 ns with the 5% late derate, is
sign-off's mean arrival of 3.243 ns times 1.05. The extraction reads the
spread 0.16 ns wider than the placement estimate at the slow corner and
0.15 ns wider at the fast corner.

The nine clock nets without a load are driven by ``sg13g2_buf_16`` tree
buffers (seven leaf buffers of the tree builder and three spread copies)
whose sinks were all moved to other nets. The extraction writes no net for
them, so they are left out of the annotation check, and they are counted
in the report. The tree step removes unloaded delay buffers only.

2. Insertion delay
==================

The latest register, ``u_rls.u_accumulate.new_low[27]`` at (197.5,
1272.0) um in the west column, is 16 cells from the port. Its clock path
(slow corner, late arrivals with the derate) is given in the following
table, grouped by part of the tree.

=================================================  =====  ==========  =========
Part                                               Cells  Out (ns)    Part (ns)
=================================================  =====  ==========  =========
Port (buf_2 driving cell, 0.240 pF, slew 0.761     1      0.983       0.983
ns at the root's input) and ``clkbuf_0_clk`` at
(1528.6, 1060.3) um
Trunk west and north to (937.7, 1559.2) um         5      1.733       0.750
(``clkbuf_1_0_0_clk`` to ``clkbuf_2_1_1_clk``)
Spread copies and leaf of the gate tree            3      2.190       0.457
Balance buffers ahead of the gate                  2      2.413       0.223
Clock gate ``u_odd_gate`` (sg13g2_slgcp_1)         1      2.622       0.209
Gate tree root and spread copy at (107.8, 1714.2)  2      3.066       0.444
Spread copy at (234.5, 1241.7) um, 600 um of wire  1      3.607       0.541
away
Leaf buffer                                        1      3.730       0.123
=================================================  =====  ==========  =========

A quarter of the insertion delay lies between the port and the root's
output, where the SDC's sg13g2_buf_2 drives the 1 mm wire from the port
at x = 1681.4 um on the south edge to the root near the middle of the
die::

         1    0.240    0.761    0.609    0.609 ^ clk (in)
         3    0.201    0.119    0.374    0.983 ^ clkbuf_0_clk/X (sg13g2_buf_16)

Below the root, a stage of sg13g2_buf_16 takes 0.11 to 0.18 ns. The odd
gate's registers lie about 450 um south of their gate, and the one stage
that reaches them costs 0.54 ns.
The tree step's balance gave this gate two buffers, since on placement
parasitics its branch was early. The earliest register,
``u_lane0.at_edge[2]`` (3.117 ns), hangs on the registers' tree, which the
common root feeds through four delay buffers (1.225 to 1.572 ns).

3. Spread
=========

The spread lies between the tree's branches, not within them. The 139
branches (138 clock gates and the registers without a gate) have mean
arrivals from 3.226 to 3.624 ns at the slow corner, while the registers of
one branch spread by 20 ps (median). The 1,867 registers without a gate
span 3.117 to 3.566 ns on their own. The earliest branches are the band-2
history prefetch gates (3.226 ns), the latest the accumulator's word gate
(3.624 ns) and the lanes' weight gates 7 to 9 (3.55 to 3.62 ns). Across
the gated branches, a branch's offset from the mean follows the arrival
at its gate's clock pin (correlation 0.59) and not the delay from the gate
to its registers (0.01). The arrival at the gates spreads by 0.158 ns
(standard deviation) and the delay below them by 0.125 ns, and the
balance of the tree step (section 12.5), made on placement parasitics,
cancels these only partly once the nets are routed.

The worst 200 setup endpoints (slow corner) and the worst 200 hold
endpoints (fast corner) of the same extraction give the skew term of the
following table: the timer's clock skew less the uncertainty, that is the
launch latency minus the capture latency after the common-path pessimism
is removed.

=====================================  ==================  ==================
Figure                                 Setup, slow         Hold, fast
=====================================  ==================  ==================
Slack of the worst 200 (ns)            +0.205 to +0.639    +0.024 to +0.061
Register to register                   196                 197
Skew term, mean (ns)                   +0.253              -0.252
Skew term, range (ns)                  -0.343 to +0.859    -1.510 to +0.042
Of which arrival imbalance (ns, mean)  +0.038              -0.051
Of which derates (ns, mean)            +0.203              -0.182
=====================================  ==================  ==================

On these paths the derates cost more than the spread. Launch and capture
share the tree only down to the root buffer's output (0.983 ns), since
the tree builder hangs the clock gates and the registers without a gate on
separate trees below it, so the 5% derates act on the 2.4 ns below the
root. The worst setup paths launch from registers without a gate in the
lanes' control (``u_lane0.at_edge[14]``, 3.517 ns) and capture in a lane's
pipeline branch (``u_lane0.g_three.weight_difference[11]``, 3.299 ns), 0.22
ns of imbalance on top of 0.22 ns of derates. Of the 200 setup paths, 43
capture in the basis generator's pipeline branch and 60 in the power
meter's branches, all launched from registers without a gate. The hold
paths run from gated branches (history write, power meter, residual,
weights) into registers without a gate and into other gated branches.

4. Release flow at global route
===============================

The clock-tree stage and global route of the release flow were run again
in this folder on release 1.0's synthesis, floorplan and placement (``make
cts NUM_CORES=4``, ``make grt NUM_CORES=4``), as the reference for the
changes of runs ``clock-11`` to ``clock-13``. Its tree step gave the lines
of run ``clock-09`` again, and global route the same wire length
(8,910,252 um) and the same timing as the last column of that run.

The clock report on its ``5_1_grt.odb`` with the global-route estimate
(``make clock-figures CLOCK_ESTIMATE=global_route``) and the flow's own
figures are given in the following table.

=============================================  =============
Figure                                         Release flow
=============================================  =============
Latest register, slow (ns)                     3.931
Register spread, slow and fast (ns)            0.597, 0.377
Register mean, slow (ns)                       3.560
Latest register, typical (ns)                  2.637
Banks, slow (ns)                               3.058 to 3.135
Tree step: hold endpoints, hold buffers        302, 291
Global route: setup before repair (ns)         -1.203 (341 endpoints)
Global route: setup after repair (ns)          +0.006 (3 endpoints)
Global route: hold after repair (ns)           +0.046 (218 endpoints)
Global route: overflow, wire (um)              0, 8,910,252
=============================================  =============

On the same tree the global-route estimate reads the latest register 0.20
ns later than release 1.0's extraction and the spread about as wide (0.597
against 0.616 ns slow, 0.377 against 0.327 ns fast), although the
release's database also carries the ECO's clock mends. The nine unloaded
clock nets of section 1 are already in this database, so they come from
the tree step.

5. Not run or checked
=====================

The worst-path figures come from a scratch session (not committed) that
read the same database, SPEF and SDC as the clock report. The shift mode
was not timed.
