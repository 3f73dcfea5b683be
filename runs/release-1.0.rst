.. ============================================================================
.. release-1.0.rst : record of release 1.0
.. ============================================================================

=============
Release 1.0
=============

1. Release
==========

Release 1.0 of ``grodno_pimc`` is commit 5e005dc. Its layout is the final
variant (``eco2``) of run ``signoff-11``, ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 0c36061 on the 14
threads that the Makefile pins, with RTL frozen at 9ecf7e5. Commit 5e005dc
adds to 0c36061 the empty pending list, the run records, the README, the
view checks, the views' corner capacitance, and the scripts and make
targets that give the integration notes' figures. The stages up to the
final database read none of them.

The release run was made in the build folder of ``signoff-11``, with the
checkout moved on to 5e005dc. ``make views`` first ran there again. It
wrote the parasitics, constraints and timing models anew, since their
corners now scale the extraction's capacitance by 1.12 at slow and 0.88
at fast as the sign-off command's corners do, and it ran the new view
checks on every view. Then ``signoff run signoff/grodno_pimc.toml
--release -j 14 -D variant=eco2`` judged the results.

The views of ``signoff-11`` had one nominal extraction at every corner.
The following table gives the mean arrival of ``clk`` at the registers in
the views' constraints against the sign-off command's.

=======  ==================  ==================  ==================
Corner   Views, signoff-11   Views, release-1.0  Sign-off command
=======  ==================  ==================  ==================
slow     3.122 ns            3.243 ns            3.243 ns
typical  2.051 ns            2.051 ns            2.051 ns
fast     1.434 ns            1.377 ns            1.377 ns
=======  ==================  ==================  ==================

A first try at the scaling applied each corner's factor as a step from the
previous one, but ``adjust_rc`` scales the extracted values, so the
typical file came out at 1/1.12 of nominal (1.977 ns). Commit 5e005dc
applies each factor to the extraction.

2. Runs
=======

The following table gives the runs of the release and their verdicts.

============  ========  ===========  ===========================================================
Run           Commit    Time         Verdict
============  ========  ===========  ===========================================================
signoff-11    0c36061   5 h 48 min   ``SIGNOFF PASS grodno_pimc: 30 passed; not applicable:
                                     frozen, levels, faults, record``; every own check passed
                                     (status 0 after 20,903 s)
release-01    1bba6f0   47 min       ``SIGNOFF PASS grodno_pimc: 31 passed; not applicable:
                                     frozen, levels, faults``, a first ``--release`` run
                                     before the view checks were added
release-1.0   5e005dc   56 min       ``SIGNOFF PASS grodno_pimc: 31 passed; not applicable:
                                     frozen, levels, faults``
============  ========  ===========  ===========================================================

A ``--release`` run at 63e5623 was stopped after a minute, when the views'
corner scaling was changed. Both ``--release`` runs that ended also ran
the ``record`` check, which holds the run's main figures to
``runs/signoff.csv`` within 2%, and it passed 19 of 19 items in each. The
kit's extra DRC rules are left out at a release of over 10,000 cells, as
in every run.

The run's lines, notes left out::

  signoff 1.6d: grodno_pimc (block, ihp-sg13g2)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  gatesim      22 of 22 items passed, 561 s
  PASS  slack        39 of 39 items passed, 958 s
  PASS  ir           2 of 2 items passed, 2261 s
  PASS  lvs          10 of 10 items passed, 2836 s
  PASS  drc          3 of 3 items passed, 3350 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=83.677 period_ns=8.68 setup_slack_ns=0.2054 hold_slack_ns=0.024301 ...
  SIGNOFF PASS grodno_pimc: 31 passed; not applicable: frozen, levels, faults

The other 23 checks passed as well. ``make integration-figures`` on the
run's folder gave the worst slack through each group of ports in the
functional mode (setup and hold, ns; the resets' figure is recovery),
equal to its output on the folder of ``signoff-11``::

  slow   rx1_*             2.456      0.365
  slow   rx2_*             3.175      0.423
  slow   ref*              2.310      0.321
  slow   out*              1.854      0.607
  slow   ring_in_*        24.968      0.567
  slow   ring_out_*       27.309      0.661
  slow   scan_in           2.070      0.598
  slow   scan_out          2.443      0.553
  slow   rst_n             3.181       none
  slow   ring_rst_n        6.042       none
  typ    rx1_*             3.288      0.164
  typ    rx2_*             4.040      0.221
  typ    ref*              3.062      0.155
  typ    out*              2.794      0.344
  typ    ring_in_*        26.344      0.312
  typ    ring_out_*       27.793      0.391
  typ    scan_in           2.915      0.351
  typ    scan_out          2.917      0.297
  typ    rst_n             4.995       none
  typ    ring_rst_n        6.806       none
  fast   rx1_*             3.783      0.049
  fast   rx2_*             4.524      0.085
  fast   ref*              3.454      0.052
  fast   out*              3.283      0.196
  fast   ring_in_*        27.136      0.174
  fast   ring_out_*       28.066      0.242
  fast   scan_in           3.359      0.217
  fast   scan_out          3.186      0.163
  fast   rst_n             6.026       none
  fast   ring_rst_n        7.241       none

3. Figures
==========

The following table gives the main figures of ``release-1.0``. They equal
those of ``signoff-11`` and ``release-01``.

=======================================  =====================================================
Figure                                   Value
=======================================  =====================================================
Setup slack, worst over modes            +0.205 ns at the slow corner (+0.415 ns in shift mode)
Hold slack, worst over modes             +0.024 ns at the fast corner
Recovery and removal, functional mode    +3.181 ns and +0.778 ns at the slow corner
Clock skew at port registers             0.205 ns at the slow corner (limit 0.5 ns)
Clock slew at the registers              95.6 ps at the typical corner (limit 150 ps)
Static IR drop                           0.110% on VDD, 0.087% on VSS (limit 3%)
DRC                                      0 markers on the 590 rules of the kit's main deck
LVS                                      clean, 802,036 instances, 108,609 nets, 438 ports
Antennas                                 0 nets over a rule
Power, ``workload`` run, typical         83.68 mW
Standard cells                           108,249 instances, 1.778 mm2, 52.49% of the L
Cells without buffers and ties           82,426 (limit 93,000)
Bench, gate-level simulation             15 of 15, 22 of 22
Coverage                                 99.614% of lines, 99.28% of branches
Mutants                                  27 of 30, 19 of 20 in control
Goals                                    receive latency 3 cycles, reference latency 18
                                         cycles, output rate 7.6805 Msps, die area
                                         7,565,831 um2
=======================================  =====================================================

4. Views
========

The views stand in ``build/flow/views_out`` of the release's build folder.
Only the pin order is committed (``views/grodno_pimc_pins.txt``), and the
``rebuilt`` check found it equal to the one built. The following table
gives the view checks of ``make views`` in the release run.

=============================  ==============================================================
View                           Check
=============================  ==============================================================
``grodno_pimc.lef``            nothing outside the L or in the notch, nothing on TopMetal2
``grodno_pimc_pins.txt``       436 signal pins and 6 supply lines agree with the abstract
``grodno_pimc.gds``            die 3369.600 x 2245.320 um as the abstract, 436 signal pins
                               with their labels at their places, 793 of 793 supply pin
                               shapes covered by metal, no withdrawn macro
``grodno_pimc_func.sdc``       read back without a warning, both clocks, ``check_setup``
                               clean, setup +0.205 ns and hold +0.043 ns on the views' slow
                               parasitics, as sign-off gives at the slow corner
``grodno_pimc_shift.sdc``      the same, setup +0.414 ns and hold +0.043 ns
``grodno_pimc.v``              no withdrawn macro
=============================  ==============================================================

The other views are the netlist with supplies, the parasitics and the
timing models at slow, typical and fast, written one corner a session. The
integration notes (Grodno-PIMC integration notes, section 10) say how each
view was checked and what was not.

5. Open items
=============

- The GDS reaches past the outline on the south and north edges, up to
  0.63 um on TopMetal1, 0.31 um on Metal5 and 0.22 um on Metal1, and
  0.24 um of NWell on the west and east edges. The outer rows' cells and
  the straps' ends sit on the die's edge, and the abstract does not show
  it. The integration notes give the table (section 2), and the chip must
  keep its own shapes clear of it. Moving the rows and straps inward needs
  a new layout.
- The timing models are optimistic for hold at the ports against flat
  timing with the views' parasitics, by up to 0.794 ns at the outputs and
  0.788 ns at the inputs at the slow corner (0.334 and 0.252 ns at the
  fast corner), and pessimistic for setup at the inputs by up to
  0.918 ns; setup at the outputs agrees within 5 ps (``make
  model-compare`` of commit af1515b, run on the release's views after the
  release run). The
  cause inside ``write_timing_model`` was not found. The chip must time
  hold at the block's ports with the netlist and parasitics. The views'
  parasitics were not compared file by file with the sign-off command's.
- The flow repeats at one thread count on one machine only. The base of
  ``signoff-11`` differs from ``signoff-10``'s with the same inputs. A
  rebuild of commit 765e85f on another machine of the pool (``make
  signoff`` from a clean checkout, 14 pinned threads, empty build folder,
  3 h 0 min) failed the record check, as section 6 gives.

6. Rebuild on another machine
=============================

``make signoff`` from a clean checkout of commit 765e85f, on another
machine of the pool at the 14 pinned threads with an empty build folder,
gave ``SIGNOFF FAIL grodno_pimc (not signed off): 30 passed; failed:
record; not applicable: frozen, levels, faults`` after 3 h 0 min. Its one
failing item was ``excepted_endpoints: 6958, recorded as 6954``. Every
other check of the command passed, and every own check passed. So release
1.0 does not repeat to its record on every machine, although the command
signed it off on the machine that built it.

The following table gives the rebuild's main figures against
``runs/signoff.csv``.

=======================================  ==============  ==============
Figure                                   Rebuild         Recorded
=======================================  ==============  ==============
Timed endpoints                          55,450          55,448
Excepted endpoints                       6,958           6,954
Setup slack                              +0.159 ns       +0.205 ns
Hold slack                               +0.019 ns       +0.024 ns
Standard cells                           108,309         108,249
Utilization over the L                   52.51%          52.49%
=======================================  ==============  ==============

The stage databases of the rebuild equal those of ``signoff-11`` up to
detailed placement (``3_5_place_dp.odb``) and differ from the clock-tree
stage on (``4_1_cts.odb``).
- ``make signoff`` reached its verdict in 2 h 46 min on ``signoff-10``'s
  machine and in 5 h 30 min on ``signoff-11``'s, which was about twice as
  slow.
- The closest electrical margin is 62.1 fF of the constraints' 64 fF at a
  bank output.
- Why ``repair_design`` reports capacitance violations repaired and leaves
  the drivers as they were is not known. The ECO's own capacitance step
  stands in for it.
- The kit's extra DRC rules and the density rules were not run, and the
  block has no metal fill.
- Not run at the block: timing in the chip, the chip's IR drop, an antenna
  check of the nets that cross the edge, test pattern generation and
  capture timing, a stopped ``clk`` during register access, and a ring
  master that breaks the one-frame rule.
- CI took 794 s and 1,394 s on the last two landings before this release,
  and 23 min 40 s in a clean clone of 5e005dc on this release's machine
  (with the views being built beside it), against the aim of 20 minutes.
  Most of it is synthesis and placement on eight threads, whose global
  placement used about two cores.
