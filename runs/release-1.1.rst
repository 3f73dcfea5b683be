.. ============================================================================
.. release-1.1.rst : record of release 1.1
.. ============================================================================

=============
Release 1.1
=============

1. Release
==========

Release 1.1 of ``grodno_pimc`` is commit 52cdd3e. Its RTL is that of
commit 94aacf0, which mends two defects of release 1.0 (run ``rtl-14``),
and its layout is the final variant (``eco2``) of run ``signoff-15``.
That run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit 10bbfa9 on the 14 threads that the Makefile pins, with an empty
build folder. After the closure it was continued in the same build folder
from commit 12d8b5d, which empties the pending list and runs the views
from the variant that the closure chose. Every stage up to the closure's
last extraction was then up to date by content, and the views, the
sign-off and the own checks ran (run record, section 2). Commit 52cdd3e
adds to 12d8b5d the run's record, ``runs/signoff.csv``, the stage
checksums and the README. No stage reads any of them.

The release run was ``signoff run signoff/grodno_pimc.toml --release -j
14 -D variant=eco2`` in that build folder, with the checkout moved on to
52cdd3e.

2. Runs
=======

The following table gives the runs of the release and their verdicts.

============  ========  ===========  ===========================================================
Run           Commit    Time         Verdict
============  ========  ===========  ===========================================================
signoff-15    10bbfa9,  4 h 1 min,   ``SIGNOFF PASS grodno_pimc: 30 passed; not applicable:
              12d8b5d   1 h 17 min   frozen, levels, faults, record``; every own check passed
release-1.1   52cdd3e   29 min       ``SIGNOFF PASS grodno_pimc: 31 passed; not applicable:
                                     frozen, levels, faults``
============  ========  ===========  ===========================================================

The ``record`` check held the run's main figures to ``runs/signoff.csv``
within 2% and passed 19 of 19 items. The run's lines, notes left out::

  signoff 1.6d: grodno_pimc (block, ihp-sg13g2)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  gatesim      22 of 22 items passed, 419 s
  PASS  slack        39 of 39 items passed, 455 s
  PASS  ir           2 of 2 items passed, 1270 s
  PASS  lvs          10 of 10 items passed, 1421 s
  PASS  drc          3 of 3 items passed, 1764 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=86.823 period_ns=8.68 setup_slack_ns=0.21903 hold_slack_ns=0.006843 ...
  SIGNOFF PASS grodno_pimc: 31 passed; not applicable: frozen, levels, faults

The other 23 checks passed as well. The kit's extra DRC rules are left
out at a release of over 10,000 cells, as in every run. ``make
integration-figures`` on the sign-off folder of ``signoff-15`` gave the
figures of the integration notes, with nothing of the GDS past the
outline and every port of the timing models within its bounds.

3. Figures
==========

The following table gives the main figures of ``release-1.1`` against
release 1.0's.

=======================================  ======================  ======================
Figure                                   Release 1.1             Release 1.0
=======================================  ======================  ======================
Setup slack, worst over modes            +0.219 ns (slow)        +0.205 ns
Hold slack, worst over modes             +0.007 ns (fast)        +0.024 ns
Clock skew at port registers             0.453 ns (limit 0.5)    0.205 ns
Clock slew at the registers              127.9 ps (limit 150)    95.6 ps
Static IR drop                           0.117%                  0.110%
DRC                                      0 markers               0 markers
Power, sustained workload (typical)      86.82 mW                83.68 mW
Cell area                                1.811 mm2               1.778 mm2
Timed and excepted endpoints             55,466 and 6,966        55,448 and 6,954
Wire length                              7.10 m                  7.01 m
GDS past the outline                     nothing                 up to 0.63 um
=======================================  ======================  ======================

The first 20 digits of the SHA-1 of each stage's result, from
``signoff-15`` on an AMD EPYC machine with 15 cores, are those of
``runs/stage_checksums.txt``. Databases from global routing on are
taken as their DEF, and each GDS without its dates.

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
``base/4_1_cts.odb``              3118969754ff21f2ac5f
``base/5_1_grt.odb``              9af83a7391f7d4a16eec
``base/5_2_route.odb``            66b798852d5d5c6779a4
``base/6_final.odb``              8404f8a61e04356f4eda
``eco/6_final.odb``               20040cd09d30539bebdf
``eco2/6_final.odb``              cf36f5ac2df1379bf001
``eco/6_final.gds``               01650556647dbce774db
``eco2/6_final.gds``              f19156f0090e9414bbda
================================  ======================

The stages up to global routing equal those that run ``signoff-14``
recorded in the session before, also on an AMD EPYC machine.

4. Views
========

The views stand in ``build/flow/views_out`` of the release's build folder.
Only the pin order is committed (``views/grodno_pimc_pins.txt``), and the
``rebuilt`` check found it equal to the one built. The following table
gives the view checks of ``make views`` in ``signoff-15``.

=============================  ==============================================================
View                           Check
=============================  ==============================================================
``grodno_pimc.lef``            438 pins, nothing outside the L, the notch free
``grodno_pimc_pins.txt``       436 signal pins and 4 supply lines agree with the abstract
``grodno_pimc.gds``            die 3369.600 x 2245.320 um, 436 signal pins with their labels
                               at their places, 346 of 346 supply shapes covered by metal,
                               no withdrawn macro
``grodno_pimc_func.sdc``       read back without a warning, ``check_setup`` clean, setup
                               +0.219 ns on the views' slow parasitics
``grodno_pimc_shift.sdc``      the same, setup +0.290 ns
``grodno_pimc_*.lib``          setup and hold views of 414 ports at each corner, every port
                               within 0.020 ns optimistic and 0.100 ns pessimistic of flat
                               timing
``grodno_pimc_pg.v``           793,615 instances of 85 kit cells elaborate, every supply pin
                               on its rail
``grodno_pimc.v``              no withdrawn macro
=============================  ==============================================================

5. Open items
=============

- The specification's clock targets (section 12.6) are missed. On the
  sign-off extraction the latest register is clocked 3.589 ns after the
  edge (target 2.8 ns), and the register spread is 1.226 ns slow and
  0.762 ns fast (targets 0.30 and 0.15 ns). Three tree designs (runs
  ``clock-11`` to ``clock-13``) were judged at global route, where the
  best gave 2.821 ns and 0.645 and 0.435 ns. Bank 3 of the correlation
  store, in the north-west corner, is clocked late through a branch of
  three buffers, and the global-route stage spends over an hour of hold
  repair on its inputs (run ``grt-14``).
- The sign-off has not been repeated on a second machine. Placement of an
  earlier commit repeated on an Intel and an AMD processor (run
  ``repeat-14``), and ``make check-repeat`` holds every stage to the
  checksums above, so the next build on another machine shows the first
  stage that parts.
- The hold slack is +0.007 ns at the fast corner, on a scan link in the
  solver.
- Not run at the block: the kit's extra DRC rules and the density rules,
  timing and IR in the chip, an antenna check across the edge, test
  patterns, a ``clk`` stopped outside a main reset and a ring master that
  breaks the one-frame rule.
