.. ============================================================================
.. freeze.rst : RTL freeze and the block outline
.. ============================================================================

=========================
RTL freeze and outline
=========================

1. Freeze
=========

The RTL is frozen at commit 9ecf7e5, the last commit that changed ``rtl/``.
The reports of runs ``place-05`` and ``route-01`` called for no further RTL
change: the setup paths nearest the limit at global routing (the RLS store's
source select into its adder, -0.52 ns with placement parasitics, and the
lanes' issue select, -0.31 ns) are hurt by the clock tree's 0.59 ns spread
rather than by their logic depth, and are left to the tree and to the timing
ECO on the routed block. From here on an RTL change cites a run report, a
review finding or a failing test in its commit message. Coverage runs in CI
(``make ci``).

2. Outline
==========

The specification asks for 52% utilization over the L with the cells after
scan and the clock tree. The frozen netlist gave the following figures on
the tree's database of ``route-01`` (``tests/floorplan/check_floorplan.tcl``),
whose outline came from the first synthesis.

========================================  ======================
Figure                                    Value
========================================  ======================
Cells after scan, tree and hold repair    1,751,722 um2
Banks (eight 512x64)                      1,200,819 um2
Cells and banks                           2,952,541 um2
Outline of route-01                       3303.36 x 2199.96 um
L of route-01                             5,450,445 um2
Utilization over the L, route-01          54.17%
========================================  ======================

At 52% the L is 5,677,963 um2 and the 3:2 rectangle 3369.8 um wide. The flow
rounds the width to an even number of sites and the height to an even number
of rows, which fixes the outline below (``BLOCK_WIDTH`` = 3370 in
``flow/layout.mk``).

========================================  ======================
Outline                                   Value
========================================  ======================
Width                                     3369.60 um
Height                                    2245.32 um
Rectangle                                 7,565,830 um2
Notch (north-east quarter)                1684.80 x 1122.66 um
L                                         5,674,373 um2
Utilization over the L                    52.03% (figures above)
========================================  ======================

The tree and the hold repair added 11.7% to the placed cell area in
``route-01``, so the placement check's tree allowance is now 12% instead of 8%.
