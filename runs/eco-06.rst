.. ============================================================================
.. eco-06.rst : fourth ECO pass, weak drivers buffered
.. ============================================================================

==================================================
Run eco-06: fourth ECO pass, weak drivers buffered
==================================================

1. Cause
========

After three passes (``eco-05``) setup still missed by 0.201 ns on 5
endpoints. The worst path, from ``u_lane1.at_edge[14]`` to
``u_lane1.g_three.weight_total[12]``, spent 1.85 ns in two gates that drive
long single-fanout nets:

.. code-block:: text

     1   49.1262    1.0198    0.8821    6.7598 ^ _191262_/Y (sg13g2_a221oi_1)
     1   65.6625    0.7372    0.9688    7.7286 v _191266_/Y (sg13g2_o21ai_1)

Neither cell comes in a larger size. The ECO's ``repair_timing`` tried to
buffer them and failed on every such driver (RSZ-0075, ``makeBufferedNet
failed``). Run by hand on the same database without pin swaps, it stopped
with RSZ-0074 (``Failed to build tree from global routes``): on the routed
block the resizer builds its buffer trees from the incremental global
route, which does not match the routed nets. Its estimate of -0.031 ns after
``eco-05``'s repair came from six resized cells and six pin swaps, and the
extraction after routing gave -0.201 ns.

2. Fix
======

Before ``repair_timing``, the ECO (``flow/eco.tcl``) now walks every path
with under 0.1 ns of setup slack and puts a ``sg13g2_buf_4`` beside each
driver whose output slew exceeds 0.45 ns, with ``insert_buffer`` at the
driver's location, in rounds until none is left. Clock nets, ports and the
banks are skipped. Tried by hand on ``eco-05``'s database with the
extraction, 26 buffers in two rounds took the estimate from -0.201 ns to
+0.061 ns.

The run is ``make eco ECO_FROM=eco3 ECO_VARIANT=eco4`` (with ``eco-05``'s
extraction, four threads, clock mends on) at commit b5651c2 with the new
``flow/eco.tcl``, committed as f2c22a0. Its database was judged by
``signoff run --only slack,clocks,electrical -D variant=eco4`` (run
``signoff-06``).

3. Figures
==========

The ECO's own figures are estimates (extraction, placement estimates on new
nets). The sign-off figures are the command's.

====================================  ======================
Figure                                eco-06
====================================  ======================
Clock mends                           1 gate buffered, 54
                                      nets split (67 copies)
Setup WNS, ECO start (ns)             -0.186
Buffers at weak drivers, by round     51, 6, 3, 4, 4, 0
Setup WNS after buffering (ns)        +0.022
Hold buffers                          12
Nets routed again                     134
Router markers by iteration           3,693, 1,086, 876, 181,
                                      46, 44, 44, 0
Antenna round                         5 diodes; 466, 40, 23, 0
Time (ECO, then final step)           133 min, 13 min
                                      (four threads)
====================================  ======================

The following table compares the sign-off figures with ``eco-05``'s
(``signoff-05``).

=============================  ==================  ==================
Check (function mode)          signoff-05          signoff-06
=============================  ==================  ==================
Setup, slow (ns)               -0.201 (5)          +0.041
Hold, slow (ns)                -0.061 (1)          +0.074
Hold, typical (ns)             -0.045              +0.024
Hold, fast (ns)                -0.047 (5)          -0.059 (28)
Clocks                         pass                pass
Electrical                     no miss             no miss
=============================  ==================  ==================

The shift mode gives the same figures. Every setup miss is gone.

4. New hold misses
==================

The 28 hold misses at the fast corner are all in ``u_rls.u_solver``, for
example ``u_imag_lane.addend[5]`` to ``residual_ring[1109]``. Their capture
clock arrives 0.39 ns after the launch clock, through four ``clkspread``
buffers in a chain, two of them made in this pass:

.. code-block:: text

     1   26.3403    0.0246    0.2448    0.9518 ^ clkspread_125/X (sg13g2_buf_16)
     1   24.1846    0.0142    0.0510    1.0028 ^ clkspread_123/X (sg13g2_buf_16)
     1   20.2184    0.0131    0.0462    1.0489 ^ clkspread_16/X (sg13g2_buf_16)
     2   67.9810    0.0194    0.0489    1.0979 ^ clkspread_14/X (sg13g2_buf_16)

Each clock mend copies a tree buffer from the net at its input, which then
spans further in turn, so that a later pass splits that net again (54 nets
here, after 116 in ``eco-04``). The repair estimated the new clock nets from
placement and saw hold at +0.030 ns. Since a17427f only the ECO pass on the
base makes the clock mends, and the second pass of ``make closure`` repairs
timing against an extraction of the mended tree.

5. A fault of the first version
===============================

The version of the buffering that ``eco-06`` ran (f2c22a0) inserted each
buffer while it walked the paths of a round, so that later paths of the
same round were read after edits, from objects that the edit had left
dangling. A further pass on ``eco-06``'s database with it (variant
``eco5``, timing only) buffered 1 to 12 drivers a round and took the
estimate from +0.041 ns to -0.740 ns in eight rounds. It was stopped before
routing and is not counted. Walked by hand with the drivers collected
first, the same database showed the other fault: a ``sg13g2_buf_4`` behind
a ``sg13g2_buf_4`` with eight loads took the estimate from +0.081 ns to
+0.012 ns, and one behind another such buffer to -0.112 ns. Since ac9929a a
round's drivers are collected before its first edit, and buffers of
``sg13g2_buf_4`` strength or stronger are left alone. On the same database
the buffering then made 10 buffers in one round and took the estimate to
+0.104 ns.

6. Not run
==========

Only slack, clocks and electrical were run on this database. DRC, LVS, IR
and the function checks were not. The run is not part of ``make
signoff``, which starts from the base.
