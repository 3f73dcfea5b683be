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

4. Not done
===========

The mouth could also be relieved in placement, by keeping logic that does
not serve the banks out of the channel, which was not tried. The effect of
the plain clock nets on insertion delay and skew is given by the sign-off
extraction of the release run, not by this run.
