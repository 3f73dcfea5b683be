.. ============================================================================
.. release-1.2.rst : record of release 1.2
.. ============================================================================

=============
Release 1.2
=============

1. Release
==========

Release 1.2 of ``grodno_pimc`` is commit 2f675c6. Its RTL is that of
release 1.1 (commit 94aacf0), and its layout is the final variant
(``eco``) of run ``signoff-17``. That run was ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 341c416 on the 14
threads that the Makefile pins, with an empty build folder. During its base
routing the checkout was moved on to commit 4f79d29, whose ECO keeps nets
that are over the fanout limit only by their antenna diodes from the
resizer's design repair. No stage before the ECO reads the files that it
changes, so every stage that had run was up to date by content. Commit
2f675c6 adds to 4f79d29 run records, ``runs/signoff.csv``, the stage
checksums, the layout picture and the README. No stage reads any of them.

The release run was ``signoff run signoff/grodno_pimc.toml --release -j
14 -D variant=eco --out build/release/grodno_pimc`` in that build folder,
with the checkout moved on to 2f675c6. It had a folder of its own so that
the record run's folder stayed for ``make integration-figures``.

2. Runs
=======

The following table gives the runs of the release and their verdicts.

============  ========  ===========  ===========================================================
Run           Commit    Time         Verdict
============  ========  ===========  ===========================================================
signoff-17    341c416,  3 h 36 min   ``SIGNOFF PASS grodno_pimc: 30 passed; not applicable:
              4f79d29                frozen, levels, faults, record``; every own check passed
release-1.2   2f675c6   29 min       ``SIGNOFF PASS grodno_pimc: 31 passed; not applicable:
                                     frozen, levels, faults``
repeat-17     2f675c6   45 min       ``SIGNOFF PASS grodno_pimc: 31 passed; not applicable:
                                     frozen, levels, faults`` (record 19 of 19); every own
                                     check passed, ``check-repeat`` 13 of 13
============  ========  ===========  ===========================================================

The ``record`` check held the run's main figures to ``runs/signoff.csv``
within 2% and passed 19 of 19 items. The run's lines, notes left out::

  signoff 1.6d: grodno_pimc (block, ihp-sg13g2)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  gatesim      22 of 22 items passed, 348 s
  PASS  slack        39 of 39 items passed, 508 s
  PASS  ir           2 of 2 items passed, 1149 s
  PASS  lvs          10 of 10 items passed, 1294 s
  PASS  drc          3 of 3 items passed, 1664 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=84.592 period_ns=8.68 setup_slack_ns=0.19034 hold_slack_ns=0.003167 ...
  SIGNOFF PASS grodno_pimc: 31 passed; not applicable: frozen, levels, faults

The other 23 checks passed as well. The kit's extra DRC rules are left
out at a release of over 10,000 cells, as in every run. ``make
integration-figures`` on the sign-off folder of ``signoff-17`` gave the
figures of the integration notes, with nothing of the GDS past the
outline and every port of the timing models within its bounds.

A first release run, at 02:31, ran beside the second build's ``make
signoff`` (run ``repeat-17``). At 02:49 the kernel stopped both sign-off
commands for want of memory (two ``python3`` processes of 11 GB each on
a machine of 48 GB). The release run above was made again alone, from
03:06.

3. Figures
==========

The following table gives the main figures of ``signoff-17`` against
release 1.1's.

=======================================  ======================  ======================
Figure                                   Release 1.2             Release 1.1
=======================================  ======================  ======================
Setup slack, worst over modes            +0.190 ns (slow)        +0.219 ns
Hold slack, worst over modes             +0.003 ns (fast)        +0.007 ns
Clock skew at port registers             0.210 ns (limit 0.5)    0.453 ns
Clock slew at the registers              110.0 ps (limit 150)    127.9 ps
Latest register, slow                    2.672 ns (target 2.8)   3.589 ns
Register spread, slow and fast           0.423 and 0.232 ns      1.226 and 0.762 ns
Static IR drop                           0.125%                  0.117%
DRC                                      0 markers               0 markers
Power, sustained workload (typical)      84.59 mW                86.82 mW
Cell area                                1.793 mm2               1.811 mm2
Timed and excepted endpoints             55,474 and 6,970        55,466 and 6,966
Wire length                              7.05 m                  7.10 m
ECO passes                               1                       2
=======================================  ======================  ======================

The first 20 digits of the SHA-1 of each stage's result, from
``signoff-17`` on an AMD EPYC machine with 15 cores, are those of
``runs/stage_checksums.txt``. Databases from global routing on are
taken as their DEF, and each GDS without its dates. Synthesis, the
floorplan and placement equal release 1.1's.

================================  ======================
Stage result                      Checksum
================================  ======================
``base/1_2_yosys.v``              e2e7b0381a05964c6b69
``base/1_synth.odb``              dc45f9ec9a11a93b4cb7
``base/2_1_floorplan.odb``        0baa89c4f72c1fd29877
``base/2_4_floorplan_pdn.odb``    3b778f84a0a66a1caa08
``base/3_3_place_gp.odb``         35efcfebc42d83e125c3
``base/3_4_place_resized.odb``    26a3f43a1ea349bf915b
``base/3_5_place_dp.odb``         9f518a5052d736b4457a
``base/4_1_cts.odb``              4a6ce92690674272ba50
``base/5_1_grt.odb``              7a3ed6284e962e9a7489
``base/5_2_route.odb``            16f9274fc810f90fb825
``base/6_final.odb``              1d56b131e21d038a6dbb
``eco/6_final.odb``               e3edc3c150d8221473d6
``eco/6_final.gds``               8e9447f722ce5dc5a7d5
================================  ======================

4. Views
========

The views stand in ``build/flow/views_out`` of the release's build folder.
Only the pin order is committed (``views/grodno_pimc_pins.txt``), and the
``rebuilt`` check found it equal to the one built. The following table
gives the view checks of ``make views`` in ``signoff-17``.

=============================  ==============================================================
View                           Check
=============================  ==============================================================
``grodno_pimc.lef``            438 pins, nothing outside the L, the notch free
``grodno_pimc_pins.txt``       436 signal pins and 4 supply lines agree with the abstract
``grodno_pimc.gds``            die 3369.600 x 2245.320 um, 436 signal pins with their labels
                               at their places, 346 of 346 supply shapes covered by metal,
                               no withdrawn macro
``grodno_pimc_func.sdc``       read back without a warning, ``check_setup`` clean, setup
                               +0.190 ns on the views' slow parasitics
``grodno_pimc_shift.sdc``      the same, setup +0.456 ns
``grodno_pimc_*.lib``          setup and hold views of 414 ports at each corner, every port
                               within 0.020 ns optimistic and 0.100 ns pessimistic of flat
                               timing
``grodno_pimc_pg.v``           797,566 instances of 85 kit cells elaborate, every supply pin
                               on its rail
``grodno_pimc.v``              no withdrawn macro
=============================  ==============================================================

5. Open items
=============

- The specification's spread target (section 12.6) is missed: 0.423 ns
  slow and 0.232 ns fast against 0.30 and 0.15 ns, within the listed 0.616
  and 0.327 ns. The gated branches lie within the window of the registers
  under no clock gate, so what is left is the spread of the tree
  builder's own register tree (run ``clock-17``).
- The hold slack is +0.003 ns at the fast corner.
- Both builds of ``signoff-17`` ran on one AMD machine of the pool. Placement
  of an earlier commit repeated on an Intel and an AMD processor (run
  ``repeat-14``), and ``make check-repeat`` holds every stage to the
  checksums above, so a build on another machine shows the first stage
  that parts.
- Not run at the block: the kit's extra DRC rules and the density rules,
  timing and IR in the chip, an antenna check across the edge, test
  patterns, a ``clk`` stopped outside a main reset and a ring master that
  breaks the one-frame rule.
