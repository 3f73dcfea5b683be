.. ============================================================================
.. grt-14.rst : overflow at the correlation-store channel
.. ============================================================================

=====================================================
Run grt-14: overflow at the correlation-store channel
=====================================================

1. Failure
==========

``make signoff`` from a clean checkout of 354cf66 (the mended RTL, the
clock-13 tree, the spare cells and the inset rows) stopped making progress
in its first global route. After five rounds of 30 congestion iterations
the congestion report still listed about 650 gcells, each one or two
tracks over a horizontal capacity of 21 to 24:

::

    violation type: Horizontal congestion
        comment: capacity:22 usage:23 overflow:1
        bbox = (734.4000, 1094.4000) - (741.6000, 1101.6000) on Layer -

Every one lay at x = 600 to 784 um, y = 900 to 1400 um. That is the east
mouth of the channel between correlation-store banks 0 and 1 (y = 940 to
1305 um), where the RLS engine's logic sits between the banks and its
solver weights, store data and clocks leave for the rest of the block. The
cells there fill 42% of the area, so the demand is routing that passes
through. Between rounds the router took the tree's double-spaced rule off a
few clock nets (GRT-0273). The run was stopped.

2. Experiments
==============

Each experiment started from the same placement (the run's own database)
and ran the tree and global routing at four threads. The following table
gives the gcells still over capacity in the first global route.

=============================================  ============  ==========================
Change                                         Iteration     Gcells over capacity
=============================================  ============  ==========================
none (clock-13 tree)                           20            685
release 1.0's tree                             15            692
clock-12's tree (no gate clusters)             15            838
Metal3 adjustment 0.40                         25            132
Metal3 0.40, no non-default rule on clocks     30 (final)    35 overflow, GRT-0116
Metal3 0.35, Metal5 0.10, no non-default rule  12            0
=============================================  ============  ==========================

The tree does not cause the overflow, since release 1.0's tree gives the
same. Run ``grt-13`` had routed this floorplan with overflow 0 before the
RTL change, so the mouth was already at its limit, and a placement that
moved a little went over it.

3. Fix
======

Commit ea2feb2 sets the global-route adjustments of Metal3 and Metal5 to
0.35 and 0.10 (from 0.50 and 0.15) and takes the tree's non-default rule
off the 294 clock nets that had it, before global routing. Metal2 keeps
0.65 for the pin escapes. The detailed router gets less headroom on the
horizontal layers than the adjustments of run ``route-01`` gave, so its
run time is to be watched.

4. Global routing of the release run
====================================

``make signoff`` from a clean checkout of ea2feb2 (run ``signoff-14``)
routed globally with overflow 0 after 12 congestion iterations, the same
route as the last experiment. The stage's repair then took setup from
-0.674 ns (279 endpoints) to its 0.1 ns margin with 37 buffers, and hold
from -0.519 ns (541 endpoints) to its 0.05 ns margin with 282 buffers. The
hold repair alone took 75 minutes of the stage's 1 h 21 min, because
its worst endpoints stayed put for hundreds of iterations:

::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -0.519 | -61.757 | u_rls.u_corr_store.u_bank3.u_sram/A_ADDR[5]
          150 |       8 |      86 |            0 |    +0.2% |  -0.449 | -16.773 | u_rls.u_accumulate.new_word[35]$_DFF_P_/SCD
          460 |       8 |     117 |            0 |    +0.3% |  -0.327 |  -4.943 | u_rls.u_corr_store.u_bank3.u_sram/A_ADDR[5]
        final |       8 |     282 |            0 |    +0.4% |   0.050 |   0.000 | u_history1.u_mem_pair.u_bank0.u_sram/A_DIN[34]

A session of its own on the same tree database, routed globally with the
same adjustments, read the causes (fast corner, global-route estimate).
Correlation-store bank 3, in the north-west corner, is clocked at 1.605
ns, 0.46 ns after the solver registers that drive its address (1.140 ns),
where the tree step aims at banks 0.4 ns ahead of the registers. Its branch
runs through three buffers 0.21 to 0.26 ns apart. The scan link into
``u_rls.u_accumulate.new_word[35]`` goes from an ungated register at 1.191
ns to the gated branch of ``even_clk`` at 1.820 ns. With the tree's rule
left on the clock nets the bank path read -0.585 ns, against -0.550 ns
without it, so the plain clock nets do not cause these misses. They follow
from the spread of the tree (specification, section 12.6), which no tree
so far has met.

5. Not done
===========

The mouth could also be relieved in placement, by keeping logic that does
not serve the banks out of the channel, which was not tried. The effect of
the plain clock nets on insertion delay and skew is given by the sign-off
extraction of the release run, not by this run.
