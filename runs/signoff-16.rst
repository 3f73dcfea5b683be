.. ============================================================================
.. signoff-16.rst : layout with the gate copies and the balance on a global route
.. ============================================================================

==========================================================================
Run signoff-16: layout with the gate copies and the global-route balance
==========================================================================

1. Runs
=======

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
fcce083 with an empty build folder, on the 14 pinned threads of an AMD EPYC
machine with 15 cores, from 16:58. Its global-route stage stopped with
``[ERROR EST-0104] inconsistent parasitics state`` in the stock
``repair_design`` (run ``clock-14``, section 3). The clone was moved on to
commit b43480b, and then to 61e11f7, which runs the balance in a session of
its own, and ``make signoff SIGNOFF_ARGS=--record`` ran again in the same
build folder from 17:35. Synthesis, the floorplan and placement were up to
date by content. The README, the run records and the specification, which
the later commits change, are read by no stage.

A second build ran beside it: ``make closure NUM_CORES=14`` from a fresh
clone of 61e11f7 at another path with an empty build folder, started at
17:40 under ``nice -n 19`` so that the first run kept the processors when
both wanted them. Its comparison is in section 4.

The first run's stages took the following times, with the second build
running beside them.

=================  ========
Stage              Time
=================  ========
synth              145 s
floorplan          66 s
place              733 s
cts (with the      831 s
balance session)
grt                692 s
route              1,525 s
final, gds         415 s
extract-base       333 s
eco (pass 1)       1,247 s
eco-final          431 s
extract-eco        587 s
eco2 (pass 2)      1,126 s
eco-final          442 s
extract-eco2       538 s
eco3 (pass 3)      943 s
eco-final          395 s
views              810 s
=================  ========

The sign-off command and the own checks followed; the last own check
ended at 21:28.

Global routing took 692 s against 6,242 s in run ``signoff-15``. Its
hold repair inserted 187 buffers for 194 endpoints and reached its 0.05 ns
margin at once, where ``signoff-15``'s took 282 buffers and 75 minutes.
Setup repair reached its 0.1 ns margin with 32 buffers.

2. Clock figures
================

``make clock-figures`` on the global route (the flow's estimate) and on
each extracted variant:

=====================================  ========  ========  ========  ========
Figure (ns)                            Listed    Global    Base,     ``eco``,
                                                 route     extracted extracted
=====================================  ========  ========  ========  ========
Latest register, slow                  3.733     2.842     2.907     2.914
Register spread, slow                  0.616     0.644     0.653     0.681
Register spread, typical                         0.445     0.424     0.464
Register spread, fast                  0.327     0.346     0.324     0.368
=====================================  ========  ========  ========  ========

Against release 1.1 (run ``clock-14``) the latest register is 0.71 ns
earlier and the spread half as wide on the base's extraction (0.653
against 1.314 ns slow, 0.324 against 0.819 ns fast). The extraction read
the spread about as wide as the global route this time, since no branch
now reaches its registers round a bank.

On the base's extraction the slow spread is still 0.037 ns past the listed
0.616 ns, and the fast spread is within its listed 0.327 ns. The latest
branches are the accumulator's word gate (2.846 ns on average, up to
2.907 ns) and read gates 1 and 2 of the correlation store (2.83 to 2.85
ns), all in the west column and fed through delay buffer ``delaybuf_67``,
whose net has seven loads; the earliest registers are the tail of lane 2's
pipeline branch (2.254 ns). The registers' mean is 2.513 ns.

The first ECO pass's clock edits, which narrowed release 1.1's spread,
widen this one: 0.653 to 0.681 ns slow and 0.324 to 0.368 ns fast. The
pass gave one clock gate a buffer and split 35 tree nets over 400 um with
56 copies. Only the first pass edits the clock; the later passes' repairs
moved the final variant's figures a little further (section 3).

The first pass's extraction failed slack (setup -0.089 ns, hold -0.057 ns)
and slew, so the closure ran the second pass (1,126 s). Its extraction
(538 s) passed slack (setup +0.102 ns, hold +0.002 ns), antennas and the
clock checks, and failed slew at the slow corner in both modes: 10 pins
over, the worst the inputs of antenna diodes ``ANTENNA_290`` and
``ANTENNA_291`` at 2.658 and 2.656 ns against 2.507 ns. The closure then
ran the third pass.

3. Verdict
==========

The closure took the third pass as the final variant, as it does without
judging it. The sign-off command gave::

  SIGNOFF FAIL grodno_pimc (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

with setup +0.166 ns and hold +0.005 ns. Electrical failed on two bank
inputs over their slew limit at the slow corner in both modes:
``u_rls.u_corr_store.u_bank3.u_sram/A_DIN[54]`` at 0.619 ns and
``u_bank2.u_sram/A_DIN[47]`` at 0.599 ns, against 0.595 ns. The own checks
``check-withdrawn``, ``check-fourstate``, ``check-fourstate-gates``,
``check-layout``, ``check-scan`` and ``check-mutant-proofs`` passed, and
``clock-report`` failed on the final database, as it should past the
listed figures::

  FIGURE slow clk latest register   2.932 ns  target  2.80  MISSED by 0.132, within the listed 3.733
  FIGURE slow clk register spread   0.700 ns  target  0.30  MISSED by 0.400, PAST the listed 0.616 by 0.084
  FIGURE fast clk register spread   0.371 ns  target  0.15  MISSED by 0.221, PAST the listed 0.327 by 0.044

``make signoff`` ended with ``failed: signoff clock-report``.

4. Second build
===============

The second build's stage results, compared with the first run's by ``make
stage-checksums`` in each build folder, were equal at every stage that both
had reached when this record was written, the first and second ECO
passes' databases and GDS among them. The second build had not finished
its third pass::

    base/1_2_yosys.v             bytes  e2e7b0381a05964c6b69
    base/1_synth.odb             bytes  dc45f9ec9a11a93b4cb7
    base/2_1_floorplan.odb       bytes  0baa89c4f72c1fd29877
    base/2_4_floorplan_pdn.odb   bytes  3b778f84a0a66a1caa08
    base/3_3_place_gp.odb        bytes  35efcfebc42d83e125c3
    base/3_4_place_resized.odb   bytes  26a3f43a1ea349bf915b
    base/3_5_place_dp.odb        bytes  9f518a5052d736b4457a
    base/4_1_cts.odb             bytes  4a6ce92690674272ba50
    base/5_1_grt.odb             def    79b955f08868951f336a
    base/5_2_route.odb           def    ef893b9f7a7490aa0935
    base/6_final.odb             def    236c52b213c0c51e8b9b
    eco/6_final.odb              def    dc425d825b529b86d4fd
    eco2/6_final.odb             def    a34a2770546c50bbbf2d
    eco/6_final.gds              gds    050420f166469930efd7
    eco2/6_final.gds             gds    7ebd9716a5b64892bfef

Placement equals the checksums recorded in ``runs/stage_checksums.txt`` by
run ``signoff-15``; the tree step and later stages differ from that record,
since the flow changed there.

5. Not done
===========

- The layout fails the sign-off command (electrical) and ``make
  clock-report``, so it is not released and its ``--record`` output is not
  committed; ``runs/signoff.csv`` and
  ``runs/stage_checksums.txt`` stay those of release 1.1.
- Neither build has been held to a record of its own flow by ``make
  signoff`` without ``--record``: that needs a layout that passes and is
  recorded first.
- The balance on a global route judges the slow corner only, and its
  rounds oscillate (run ``clock-14``).
