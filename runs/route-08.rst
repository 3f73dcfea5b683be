.. ============================================================================
.. route-08.rst : the routed base with fanout trees at sign-off
.. ============================================================================

===========================================================
Run route-08: the routed base with fanout trees at sign-off
===========================================================

1. Run
======

The base of ``grt-08`` (fanout trees, commit 6755b32) was routed with
``make final`` on 8 threads, beside other runs, and judged before any ECO
pass by ``signoff run --only parasitics,slack,electrical,antenna,clocks -j 8
-D variant=base``. Detailed routing took 7,144 s with its two antenna
rounds and ended at 0 markers (7,079,090 um of wire, 745,061 vias). The
router's own check left 2 nets over the antenna ratio after 3 diodes. The
congestion map of the flow's final report is in ``route-08.png``: the
densest area is the inner corner of the notch and the middle of the L.

2. Result
=========

Sign-off's figures on the base are given in the following table.
``signoff-07``'s base was extracted but not judged, so only its worst
setup path is known (from the extraction's timing report).

===================================  =========================  ===========================================
Check                                ``signoff-07`` base         ``route-08``
===================================  =========================  ===========================================
Setup, func, slow                    -2.620 ns                  -2.355 ns, 64 of 24,286 endpoints (52.71 ns in all)
Hold, fast, both modes               not judged                 -0.033 ns, 31 endpoints (worst at a bank's ``A_ADDR[2]``)
Hold, typical                        not judged                 passes
Setup and recovery, shift, slow      not judged                 pass
Slew, slow, both modes               not judged                 12 pins over, worst 3.597 ns (limit 2.507 ns)
Capacitance, slow                    not judged                 4 pins over, worst 352.1 fF (limit 300 fF)
Antenna                              not judged                 2 nets: ``_038890_`` Metal3 239.44, ``net41316`` Metal2 717.10 at a bank's ``A_DIN[52]``
Clocks                               not judged                 16 of 16 pass
===================================  =========================  ===========================================

The worst setup path does not run through a tree. It loses 2.27 ns in one
``sg13g2_nand2_1`` that drives 245.6 fF of routed wire (slew 2.30 ns),
the weak-driver case that the ECO pass buffers. The reset reaches every
reset pin within the bound in shift mode already at the base, where
``signoff-07`` missed by 0.161 ns after both passes. The antenna net at a
bank input shows that the router's check does not see every bank pin's
ratio, so the ECO's antenna rounds, which use that check, may not mend it.

3. Not checked
==============

The first ECO pass on this base was started after this record and had not
finished when it was written. Every check of sign-off other than the five
named was not run on the base.
