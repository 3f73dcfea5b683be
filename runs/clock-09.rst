.. ============================================================================
.. clock-09.rst : main clock skew on route-08 and two tree changes
.. ============================================================================

===========================================================================
Run clock-09: main clock skew on route-08, two tree changes at global route
===========================================================================

1. Measurement
==============

The arrivals of ``clk`` were read on the routed base of ``route-08``
(``6_final.odb``) with the sign-off extraction of that base, in one scratch
OpenROAD session for each corner: the slow Liberty with the slow SPEF, then
the fast Liberty with the fast SPEF, the functional SDC and propagated
clocks. Each register clock pin gives its late rising arrival with the 5%
derate, which is what ``make clock-report`` prints. The worst 100 setup
endpoints at the slow corner and the worst 100 hold endpoints at the fast
corner give the skew term that each path sees: the timer's clock skew less
the uncertainty, that is the launch latency minus the capture latency after
the common-path pessimism is removed. The scripts were run by hand and are
not committed. The arrivals at the registers are given in the following
table.

=====================  ======  ===============  =========  ===========
Sinks                  Count   Arrival (ns)     Mean (ns)  Spread (ns)
=====================  ======  ===============  =========  ===========
Registers, slow        11,647  3.339 to 4.285   3.711      0.947
Registers, fast        11,647  1.424 to 1.918   1.622      0.494
Banks, slow            8       3.185 to 3.330   3.253      0.145
=====================  ======  ===============  =========  ===========

``signoff-07``'s clock report gave 0.774 ns on placement parasitics, and
sign-off's own skew figure for ``route-08`` is 0.958 ns. The spread by
region of the floorplan is given in the following table (slow corner, banks
left out). The west column is x < 784 um, the east region x >= 2585 um,
and the notch's corner is at (1684.8, 1122.66) um.

======================================  =====  ===============  ===========  ===========
Region                                  Count  Arrival (ns)     Spread slow  Spread fast
======================================  =====  ===============  ===========  ===========
West column, history band 1 (W1)        212    3.384 to 3.704   0.320        0.200
West column, store banks 0 and 1 (W2)   789    3.386 to 4.072   0.686        0.371
West column, store banks 2 and 3 (W3)   758    3.351 to 3.618   0.268        0.166
East, history band 2 (E)                290    3.474 to 3.764   0.290        0.191
South arm, west of the notch line       4,328  3.339 to 4.285   0.947        0.494
South arm, under the notch              2,934  3.359 to 4.221   0.861        0.440
North arm, west of the notch            2,336  3.370 to 4.047   0.677        0.376
Lanes (any region)                      4,997  3.339 to 4.285   0.947
======================================  =====  ===============  ===========  ===========

The banks' regions are narrow in arrival, while the middle of the south arm,
where the lanes are, holds the whole spread. Region is not the cause. The
spread is between branches of the tree, not within them: the 139 branches
(138 clock gates and the registers without a gate) have mean arrivals from
3.390 to 4.102 ns, while the registers under one gate spread by 18 ps
(median, 0.528 ns at most). The tree builder splits ``clk`` into a tree for
the 146 gate and bank pins and one for the 1,867 registers without a gate,
both driven from the port::

    [INFO CTS-0011]  Clock net "clk" for macros has 146 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1867 sinks.
    [INFO CTS-0036]  inserted 157 delay buffers

It balances the gated branches by their depth, coarsely. The lanes'
pipeline branches (1,414 registers) arrive at 3.53 ns on average and the
registers without a gate at 3.55 ns, while the 60 weight gates of the lanes
(1,440 registers) arrive at 3.88 ns and the accumulator's row gate at 4.07
ns. The latest registers, weights 8 and 9 of lanes 1 and 2 at 4.14 to 4.29
ns, sit below seven delay buffers ahead of their gate. The other suspects
were read and ruled out:

- The tree mends after the tree step: registers behind a spread copy spread
  by 0.930 ns, those behind none by 0.915 ns; the bank split carries 11
  registers and the fanout copies 64, none at either end.
- Cluster size: within a branch the spread is 10 to 18 ps (median).
- Buffer distance: it sets the insertion delay, not the spread. Stages of
  ``sg13g2_buf_16`` at fanout 1 or 2 take 0.118 ns (median), and a register
  lies 20.6 cells from the port on average.

2. Skew on the worst paths
==========================

The spread sits on the worst paths. The following table gives the skew
term of the worst 100 endpoints at each corner.

========================================  ====================  ====================
Figure                                    Setup, slow           Hold, fast
========================================  ====================  ====================
Slack of the worst 100 (ns)               -2.355 to +0.222      -0.033 to +0.029
Register to register                      95 (and 5 gate        100
                                          enables)
Skew term, mean and median (ns)           0.388, 0.481          -0.261, -0.288
Skew term, range (ns)                     0.025 to 0.600        -0.550 to +0.008
Of which arrival imbalance (ns, mean)     0.076                 -0.094
Of which derates (ns, mean)               0.312                 -0.167
Paths without any common clock cell       87                    84
Violating endpoints                       64                    31
Of those, passing at zero skew            19                    30
========================================  ====================  ====================

76 of the 95 setup paths launch from a register without a gate and capture
in a lane's pipeline branch, and 9 more in the basis generator's. The
hold paths run the other way, from registers without a gate into the
history write branches (32), the banks (11) and the cancel stage's and
weights' branches. Because the two trees meet only at the port, the 5%
derates act on the whole insertion delay of both sides of such a path.
The worst setup path shows it: its launch clock runs through the delay
chain of the register tree, its capture clock through the other tree's root
and the pipeline gate, and no pessimism is removed::

         2    0.249    0.785    0.544    0.544 ^ clk (in)
         1    0.047    0.074    0.338    0.882 ^ delaybuf_153_clk/X (sg13g2_buf_16)
                       0.038    0.001    3.679 ^ u_lane2.at_edge[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    0.249    0.785    0.612    9.292 ^ clk (in)
         2    0.039    0.074    0.317    9.608 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1    0.019    0.133    0.208   11.121 ^ u_lane2.u_pipeline_gate.u_gate/GCLK (sg13g2_slgcp_1)
                       0.037    0.000   11.834 ^ u_lane2.g_three.weight_difference[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                0.000   11.574   clock reconvergence pessimism

That path would still miss by 1.83 ns without its 0.525 ns of skew,
because of the weak ``sg13g2_nand2_1`` that ``route-08`` names. The hold
misses, however, are almost all skew: 30 of the 31 would pass without it.

3. Target
=========

The specification (section 12.6, clock insertion delay and skew) now
derives a target from the floorplan: at most 2.8 ns of insertion delay at
every register and a spread of at most 0.30 ns at the slow corner and
0.15 ns at the fast corner. The figures behind it were read here. A
``sg13g2_buf_16`` chained on the flow's fitted clock wire (14 stages, each
net a ten-segment RC ladder, OpenROAD's timer with the kit's Liberty) takes
the delays given in the following table.

=========  ============  ============  ============  ==============
Pitch      Slow (ns)     Typical (ns)  Fast (ns)     Slow, ps/um
=========  ============  ============  ============  ==============
100 um     0.103         0.066         0.046         1.03
200 um     0.114         0.073         0.051         0.57
300 um     0.125         0.081         0.056         0.42
500 um     0.150         0.099         0.070         0.30
=========  ============  ============  ============  ==============

The slew at a stage's input stays under 0.066 ns at the slow corner up to
a 500 um pitch. ``route-08`` meets neither target (4.29 ns, 0.95 and
0.49 ns).

4. Changes at global route
==========================

Two changes were judged at global route, each by ``make grt`` on four
threads in this worktree's build folder, seeded with the synthesis,
floorplan and placement of ``grt-08`` (the build of ``route-08``) and their
stamps. The placement stamp differed from the checkout only by a comment in
``flow/fanout_tree.tcl`` and was renewed with ``ORFS=true``; the floorplan
and placement stamps were renewed again after the buffer distance changed,
which only the tree step reads.

- c091cd8: a buffer every 200 um instead of 100 (``CTS_BUF_DISTANCE``).
  The pitch follows from the table above, and keeps a trunk net that
  branches two ways within the 400 um span that the spread mend splits.
- 35ecaf7: the register tree's delay chain is fed from the output
  of the other tree's root buffer (``clock_common_root``), and each gated
  branch is balanced to the registers' mean by moving its gate's clock pin
  up the tree or by ``sg13g2_buf_16`` cells ahead of it
  (``clock_branch_balance``), both in ``flow/clock_split.tcl``, called from
  ``flow/post_cts.tcl`` ahead of the banks' lead. In the run it fed the
  chain at ``delaybuf_130_clk`` (2 delay buffers removed), moved 75 gates
  up (16 delay buffers removed) and delayed 15 gates by 21 buffers. The
  commit differs from the version that ran in that the pin move, the buffer
  insertion and the delay-buffer removal became shared procedures, which
  the banks' lead and the gate buffers use as well. Run again by hand on
  the tree of c091cd8, the new version gave the same counts for the root,
  the balance and the banks' lead, and buffered 18 gates at a forced
  distance of 20 um, each between its gate and the gate's former net.

The following table compares both with ``grt-08``. The clock figures come
from the same scratch session on each ``5_1_grt.odb`` (functional SDC,
placement parasitics with the flow's fitted layer values); timing and
buffer counts are the flow's own, from its logs.

=============================================  =================  =================  =================
Figure                                         ``grt-08``         200 um pitch       Common root and
                                                                  (c091cd8)          balance
=============================================  =================  =================  =================
Clock buffers (``sg13g2_buf_16``)              3,588              3,172              3,165
Cells from the port to a register (mean)       20.6               17.1               16.9
Registers, slow (ns)                           3.149 to 3.948     2.928 to 3.712     3.096 to 3.533
Register spread, slow and fast (ns)            0.799, 0.324       0.784, 0.325       0.437, 0.204
Branch means, slow (ns)                        3.217 to 3.946     3.039 to 3.708     3.171 to 3.529
Banks, slow (ns)                               3.049 to 3.181     2.802 to 2.899     2.821 to 2.880
Port registers against the mean, slow (ns)     -0.202 to +0.178   -0.181 to +0.302   -0.174 to +0.161
Worst register clock pin slew, typical (ps)    80.9               86.6               86.6
Setup skew term, worst 100 register paths,     0.345, 0.575       0.342, 0.635       0.268, 0.372
slow, mean and largest (ns)
Hold skew term, worst 100 register paths,      -0.231, -0.373     -0.194, -0.393     -0.239, -0.352
fast, mean and largest (ns)
Worst 100 setup paths with no common clock     96                 95                 0
cell
Tree step: hold endpoints, hold buffers        914, 828           753, 625           302, 291
Global route: setup before repair (ns)         -1.705 (342        -1.473 (322        -1.203 (341
                                               endpoints)         endpoints)         endpoints)
Global route: setup after repair (ns)          -0.031 (4          +0.044             +0.006
                                               endpoints)
Global route: hold after repair (ns)           -0.035 (305        +0.050 (193        +0.046 (218
                                               endpoints)         endpoints, 188     endpoints, count
                                                                  buffers)           not reported)
Global route: overflow, wire (um)              0, 9,008,409       0, 8,916,616       0, 8,910,252
=============================================  =================  =================  =================

The wider pitch took 3.5 cells and 0.26 ns off the insertion delay but left
the spread as it was. The common root and the balance halved the spread at
both corners and removed the paths without a common clock cell: the setup
skew term on the worst paths fell by 0.08 ns on average and by 0.20 ns at
its largest, and the tree step needed 291 hold buffers where ``grt-08``
needed 828. The hold skew term on the worst paths at the fast corner did
not fall. It is mostly the derates on the part of the tree below the root,
which the two trees still do not share. Global-route setup before repair
improved from -1.705 to -1.203 ns, and both changes end within the
repair's margins or near them, where ``grt-08`` did not. The tree
step's log lines::

    Common clock root for clk: delay chain fed from clknet_0_clk (1.019 ns) at delaybuf_130_clk
    Gated branches balanced to the registers' mean (3.290 ns, delay buffer 0.105 ns): 75 moved
        up their delay chain (16 delay buffers removed), 15 delayed by 21 buffers
    Banks clocked ahead of the registers' mean (3.278 ns) by up to 0.40 ns: 8 moved, 30 delay
        buffers removed

Against the specification's target, the new tree reads 3.53 ns at the
latest register (target 2.8 ns) and a spread of 0.44 and 0.20 ns (targets
0.30 and 0.15 ns) on placement parasitics, so it is nearer but does not
meet it.

5. Not run or checked
=====================

Neither change has been through detailed routing, extraction or sign-off,
and the whole run of this session does not contain them. The clock figures
at global route rest on placement parasitics, which read the spread 0.15
ns lower than the extraction for the same tree (0.80 ns on ``grt-08``'s
``5_1_grt.odb`` against 0.95 ns on ``route-08``'s extraction). The ECO passes apply the older mends only, and
whether the balance holds through them was not tried. The port registers
were read against the mean at the slow corner only (and at the fast corner
for the last column, -0.058 to +0.073 ns); the shift mode was not timed on
the new trees. The insertion delay target of 2.8 ns is not met by either
change.
