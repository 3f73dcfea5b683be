.. ============================================================================
.. grt-08.rst : fanout trees judged at global route
.. ============================================================================

===============================================
Run grt-08: fanout trees judged at global route
===============================================

1. Cause
========

In ``signoff-07`` the three failing checks shared one cause. The
timing-driven global placement runs the resizer's design repair and keeps
its buffers (``Inserted 9555 buffers in 1758 nets``), and on the control
nets that fan out across the die it strings them into chains. The report of
``make fanout-report`` on ``signoff-07``'s placed database lists 91 signal
nets of over 64 sinks. The worst of them, with their depth in repeaters and
their delay from source to the latest sink at the slow corner (placement
parasitics), are given in the following table.

=====================================  ======  =========  =====  ==========
Source                                 Sinks   Repeaters  Depth  Delay (ns)
=====================================  ======  =========  =====  ==========
``scan_en``                            11,908  1,960      10     untimed
reset select ``_300232_/Y``            3,218   586        7      3.449
``u_snapshot.pim_select[0]``           737     121        12     6.084
``u_snapshot.sample_select[0]``        705     119        12     6.118
``u_snapshot.iso_select[0]``           403     66         14     6.289
read-back select ``_272114_/Y``        1,255   210        10     3.767
=====================================  ======  =========  =====  ==========

``scan_en`` is held by case analysis in both modes, so the report does not
time it. ``rst_n`` reached its latest reset pin 5.58 ns after the port in
shift mode at placement, and 8.2 ns after routing and both ECO passes.

2. Fix
======

Commit 6755b32 adds ``flow/fanout_tree.tcl`` to the hook after global
placement. It finds every signal net of over 64 sinks through the placer's
buffers, takes those buffers out, and builds a balanced tree in their place:
the sinks are cut across the wider side of their spread into clusters of at
most eight, each cluster gets a buffer at its centre (``sg13g2_buf_4``,
``_8`` or ``_16`` by its estimated load), the same is repeated on the
buffers, and a root buffer stands at the source. Scan inputs stay on the
source, since the chains are stitched again before the clock tree. The
trees are ``dont_touch`` through the placement's repair and released in
``flow/pre_cts.tcl``. Three attempts failed first, each on a tool trap that
the script now avoids:

- ``remove_buffers`` with a list of names stripped 25,636 buffers of the
  whole block in the flow's hook, where the same call in a plain session
  took only the named ones. The script takes the buffers out through odb.
- ``insert_buffer`` estimated the whole net again at every call, which took
  minutes a buffer on ``scan_en``. The buffers are made through odb (21 s
  for all 71 trees).
- ``global_connect`` skips ``dont_touch`` cells (``ODB-0383``), which left
  7,626 supply pins unconnected (``FLW-0960`` at detailed placement), and
  the tree step's ``repair_timing`` stopped on a ``dont_touch`` tree net
  (``ODB-0373``). The trees get their supplies before they are marked, and
  lose the mark before the tree step.

3. Result
=========

``make grt`` on 8 threads from the unchanged floorplan (commit 6755b32,
build of this session): 71 trees, 4,258 placement buffers replaced by
3,805. The same nets after placement and after global routing are given in
the following table.

=====================================  =======================  =====================  =====================
Source                                 ``signoff-07``, placed   ``grt-08``, placed     ``grt-08``, global route
=====================================  =======================  =====================  =====================
reset select (depth, delay)            7, 3.449 ns              5, 1.481 ns            5, 1.505 ns
``u_snapshot.pim_select[0]``           12, 6.084 ns             8, 1.839 ns            8, 1.653 ns
``u_snapshot.sample_select[0]``        12, 6.118 ns             8, 1.937 ns            8, 1.949 ns
``u_snapshot.iso_select[0]``           14, 6.289 ns             8, 4.042 ns            8, 3.743 ns
read-back select ``_272114_/Y``        10, 3.767 ns             8, 1.688 ns            8, 1.691 ns
``rst_n`` insertion, shift mode        5.578 ns                 4.088 ns               3.404 ns
=====================================  =======================  =====================  =====================

The depth counts logic inverters between the tree's levels as well. The
later repairs did not rebuild chains on the released trees. The flow's own
figures at each stage are given in the following table (setup at the slow
corner, hold at the fast corner).

============================================  ===============================  ===============================
Figure                                        ``signoff-07`` base              ``grt-08``
============================================  ===============================  ===============================
Placement, before setup repair                -0.656 ns, TNS -2.850 ns         -0.681 ns, TNS -4.295 ns
Placement, after setup repair                 +0.094 ns                        +0.053 ns
Global route, overflow                        0                                0
Global route, setup before repair             -1.155 ns on 919 endpoints       -1.705 ns on 342 endpoints
Global route, setup after repair              -0.043 ns on 4 endpoints         -0.031 ns on 4 endpoints
Global route, hold after repair               +0.050 ns                        -0.035 ns (TNS -0.065 ns)
Hold endpoints and buffers, tree step         921, 809 buffers                 914, 828 buffers
Hold endpoints and buffers, global route      265, 259 buffers                 305, count not reported
Global route wire length                      8,790,235 um                     9,008,409 um
============================================  ===============================  ===============================

The worst endpoint at global route before repair is still the weight
read-back (``u_snapshot.weight_read_value[18]``, -1.705 ns), which the repair
closed; the four endpoints left are in the lanes' weight arithmetic. The
hold left at global route is on scan inputs of the weight registers behind
their gated clock branch, which the ECO repairs.

4. Not checked
==============

The run stops at global route. Detailed routing, extraction and sign-off of
this base follow in a later record. The trees' slew and capacitance were
read from the flow's repair counts only, not by sign-off.
