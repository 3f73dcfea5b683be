.. ============================================================================
.. eco-04.rst : second ECO pass, with and without the clock mends
.. ============================================================================

====================================================
Runs eco-04 and eco-04t: second ECO pass on eco-03
====================================================

1. Change
=========

Both runs are ``make eco ECO_FROM=eco`` on ``eco-03``'s filled database,
with the parasitics that the sign-off command extracted from ``eco-03``'s
final database, on seven threads each, side by side, at commit 2505e64.

- ``eco-04`` (variant ``eco2``, ``ECO_CLOCK_EDITS=1``) first makes the tree
  step's clock mends on the routed block (``flow/clock_split.tcl``): a
  ``sg13g2_buf_16`` beside the one clock gate far from its branch, and 116
  tree nets spanning over 400 um split (121 copies, 33 drivers moved). The
  new buffers are legalized with every other cell locked, the edited nets
  lose the tree's non-default rule and their wires, and they are dropped
  from the extraction (``scripts/spef_drop_nets.py``, 181 nets), so that
  they keep a placement estimate. Then timing repair as in ``eco-03``.
- ``eco-04t`` (variant ``eco2t``, ``ECO_CLOCK_EDITS=0``) is timing repair
  only.

Two faults of the ECO on a database of an earlier pass were found on the
way and mended in the same commit: ``repair_design`` stopped with EST-0104
(inconsistent parasitics state), in every order tried, until an incremental
global route had been opened and closed before the extraction was read; and
that global route stopped with GRT-0183 (heap underflow) on an edited clock
net until its non-default rule was taken off. The first attempt at this
pass, without those mends, stopped at the first and was not counted.

2. ECO
======

The following table gives the ECO's own figures (its SDC, the extraction,
placement estimates on new and edited nets).

==================================  ==================  ==================
Figure                              eco-04              eco-04t
==================================  ==================  ==================
Setup WNS before repair (ns)        -0.313 (after the   -0.272
                                    clock mends)
Hold WNS before repair, fast (ns)   -0.165              -0.010
Setup WNS after repair (ns)         +0.012              +0.026
Hold WNS after repair, fast (ns)    +0.030              +0.030
Cells                               3 fanout buffers,   3 fanout buffers,
                                    27 resized, 26      22 resized, 12
                                    hold buffers        hold buffers
Nets routed again                   2,881               2,742
Router markers by iteration         5,584, 982, 791,    2,754, 644, 543,
                                    8, 2, 2, 0          2, 1, 1, 0
Antenna round                       2 nets, 3 diodes,   2 nets, 2 diodes,
                                    41, 5, 1, 0         32, 15, 0
Time (ECO, then final step)         65 min, 12 min      62 min, 12 min
==================================  ==================  ==================

3. Sign-off
===========

Each variant's final database had a whole sign-off run, ``signoff run
signoff/grodno_pimc.toml`` with ``-D variant=eco2`` (``--record``, ``-j 7``,
run ``signoff-04``) and ``-D variant=eco2t`` (``-j 6``, run
``signoff-04t``), side by side at commit 2505e64, whose pending list still
held ``signoff-03``'s rows.

=============  ===============================  ===============================
Check          signoff-04 (eco-04)              signoff-04t (eco-04t)
=============  ===============================  ===============================
lock, design,  pass                             pass
size,
structure
bench          pass, 15 of 15                   pass, 15 of 15
coverage       pass                             pass
crossings      pass, 8 of 8                     pass, 8 of 8
equiv          pass, 6 of 6                     pass, 6 of 6
gatesim        pass, 22 of 22                   pass, 22 of 22
placement,     pass                             pass
macros, grid
antenna        pass                             pass
parasitics,    pass                             pass
corners
power          pass                             pass, 84.31 mW (typical,
                                                workload)
constrained,   pass                             pass
exceptions,
sdc
slack          open: setup -0.222 ns (8 of      open: setup -0.213 ns (9 of
               24,285 endpoints, 0.626 ns in    24,285 endpoints, 0.837 ns in
               all); hold -0.654 ns slow (43    all); hold -0.004 ns fast (1
               endpoints), -0.409 ns typical    endpoint, a history bank's
               (49), -0.276 ns fast (79), the   A_MEN), the same in shift mode
               same in shift mode
electrical     no miss (1)                      no miss (1)
clocks         pass: no register clock pin      open: 366.5 ps on 14 register
               over 150 ps, no port register    clock pins; port-register skew
               over 0.5 ns (1)                  0.787 ns on 1 of 410
routing        pass (2)                         pass, 0 opens, shorts or rule
                                                violations
ir             (2)                              pass, VSS 0.080%, VDD 0.074%
lvs            (2)                              pass, 806,854 instances,
                                                110,072 nets, 438 ports
drc            (2)                              pass, 590 rules, 0 markers
rtl            (2)                              pass, 7 of 7
mutants        (2)                              pass, 27 of 30, 19 of 20
goals          (2)                              pass, 3 of 3
record         (2)                              error: ``runs/signoff.csv``
                                                has no row (3)
verdict        none (2)                         SIGNOFF FAIL
=============  ===============================  ===============================

(1) The one item that failed is the pending row that the command asks to be
removed, since nothing fails under it.

(2) The machine ran out of memory 60 minutes into ``signoff-04``, with both
runs, the ``eco-05`` ECO and two DRC decks running (47 GB), and killed the
command's process; it had printed the checks above and none after. The
checks marked (2) were run again on the same database with ``--only
drc,lvs,ir,rtl,mutants,routing -j 4`` (run ``signoff-04r``), see section 5.

(3) Run ``signoff-04`` was the one with ``--record``; the record was not
written. A whole run with ``--record`` is still to be made, and ``record``
fails until then.

The clock mends did what they were for: no register clock pin over 150 ps
and no port register over 0.5 ns of skew in ``eco-04``, where ``eco-04t``
keeps ``signoff-03``'s 14 pins (366.5 ps) and its 0.787 ns on the
correlation store's ``g_read[2].held[10]``. They also broke hold, by
0.654 ns at the slow corner: every miss ends on a register behind the
lane-2 weight gate ``g_weight[8]``, whose root buffer's net spanned over
400 um. ``clock_spread`` hung two copies of that root buffer on its input,
which is the clock gate's own output, so the ``sg13g2_slgcp_1`` drove
199 fF at a slew of 1.25 ns and 1.02 ns of delay, and the branch arrived
late. The ECO's estimate of the new nets had not shown it (+0.030 ns).
Commit 32f58df leaves such a net alone: no copy where the driver's input is
not driven by a buffer (on ``eco-03``'s database that leaves out this one
net of 116).

4. Third pass and the repeated checks
=====================================

Run ``eco-05`` (variant ``eco3``, ``ECO_CLOCK_EDITS=0``) is a timing-only
pass on ``eco-04``'s database with ``signoff-04``'s extraction, at commit
2505e64, to repair the hold misses that the clock mends left. Its own
timing before repair matched ``signoff-04`` (setup -0.222 ns, TNS
-0.626 ns, fast hold -0.276 ns). It inserted 95 hold buffers and resized
6 cells, and reported setup -0.031 ns and hold +0.030 ns after repair. It
routed 2,665 nets again (3,250 markers after the first iteration, 0 at the
seventh; one antenna round of 4 nets, 4 diodes, then 0), in 76 minutes and
11 more for the final step. The sign-off command then ran on its final database with ``--only
slack,clocks,electrical -j 8`` (run ``signoff-05``): setup -0.201 ns (5 of
24,285 endpoints, 0.563 ns in all, the same lane-1 path as before), hold
-0.061 ns slow and -0.045 ns typical (1 endpoint, a scan-data input behind
the lane-2 weight gate), -0.047 ns fast (5 endpoints, a history bank's
A_MEN first), the same in shift mode; no electrical miss.The clock checks pass as in
``signoff-04`` (the one failing item is the pending row for them, which the
command asks to be removed). This is the best database of the session; its
other checks were not run.

Every ECO pass so far routed some 2,700 to 2,900 nets again, for a few dozen
changed cells: the banks are FIRM, so the ECO counted them as changed and
routed all their 2,666 nets afresh. Commit f8cee60 counts them as unchanged;
no pass has run with it yet.

Run ``signoff-04r`` repeats ``signoff-04``'s unreported checks on
``eco-04``'s final database with ``--only drc,lvs,ir,rtl,mutants,routing
-j 4``: routing (6 of 6), rtl (7 of 7), mutants (27 of 30, 19 of 20), IR
and LVS (10 of 10) pass; DRC had not reported when this record was written,
74 minutes in.
