.. ============================================================================
.. grt-13.rst : inset rows and spare cells at global route
.. ============================================================================

==========================================================
Run grt-13: inset rows and spare cells at global route
==========================================================

1. Run
======

The frozen netlist was taken through floorplan, placement, the clock tree
and global routing (``make grt``, placement at eight threads, the later
stages at 14) with the rows inset one site from the west and east edges and
one row from the south and north edges, the 43 spare clusters placed before
global placement, and the scan stitching's fix of run ``repeat-12``. The
clock tree is release 1.0's. The tree of run ``clock-13`` was merged after
this run and has not been taken through this layout.

2. Results
==========

The following table gives the run's figures against release 1.0's flow at
the same stage (run ``clock-10``, which repeated it at global route).

=====================================  ====================  ====================
Figure                                 Release 1.0 flow      ``grt-13``
=====================================  ====================  ====================
Rows                                   594                   592
Utilization over the L, placed         not recorded          49.63%, 53.05% with
                                                             the 12% tree allowance
Hold buffers, clock-tree stage         291                   432
Setup at global route, before repair   -1.203 ns             -1.224 ns
Setup after the stage's repair         +0.006 ns             -0.648 ns, 64 endpoints
Hold after the stage's repair          +0.046 ns             +0.050 ns
Global-route overflow                  0                     0
=====================================  ====================  ====================

``make check-floorplan`` passed on the placement, with 86 spare flops
counted apart from the 11,770 scan flops, and failed on its two bad
floorplans. ``make spare-list`` found every spare cell of the site table in
its place with its outputs open. Chain 6 now ends on
``u_ring_cdc.request_level``, so the sign-off configuration's crossing
entry for ``scan_out`` names that flop.

The stage's repair stopped at -0.648 ns on the power meter's accumulator
(``u_power_meter.g_meter[2].acc_register[6]``), with 2.1 ns of total
negative slack. Its last 60 iterations did not move the worst slack::

     final |       0 |     202 |       75 |      0 |    69 |    +0.1% |   -0.648 |       -2.1 |       -5.5 |     64 | u_power_meter.g_meter\[2\].acc_register\[6\

The congestion report's totals::

  Total          3207827        961556           29.98%             0 /  0 /  0

The layout picture (``runs/grt-13.png``, written by ``make image
IMAGE_STAGE=5_1_grt``) shows the placed cells of the globally routed
block, the banks and the notch.

3. Not done
===========

The path to the power meter's accumulator was not read, and the run was not
taken to detailed routing, extraction or the ECO passes. The figures at
global route are the flow's estimates.
