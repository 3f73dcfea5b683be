.. ============================================================================
.. repeat-17.rst : a second clean build held to signoff-17's record
.. ============================================================================

=================================================================
Run repeat-17: a second clean build held to signoff-17's record
=================================================================

1. Run
======

A second build of the layout of run ``signoff-17`` was made beside it on
the same AMD EPYC machine with 15 cores, at the same priority. It started
at 22:46 on 2026-12-24 from a fresh clone of commit 341c416 at another
path (``/work/rep17``, against ``/work/rel17``) with an empty build folder,
and ran ``make closure NUM_CORES=14`` and then ``make views NUM_CORES=14``.
Its clone was moved on to commit 4f79d29 at the same point as the first
build's, during the base's routing, before any stage that reads the files
that 4f79d29 changes.

Once ``signoff-17`` had recorded its figures and checksums (commit
ab5a6e3), the clone was moved on to that commit and ``make signoff``
ran there without ``--record``, on the 14 pinned threads. Beside it ran
the first release run, and at 02:49 the kernel stopped both sign-off
commands for want of memory (two ``python3`` processes of 11 GB each on a
machine of 48 GB). The own checks of that call went on and passed,
``make check-repeat`` with 13 of 13 stage files equal to the record, but
the call failed on the stopped command. Its sign-off folder was set aside,
the clone was moved on to 2f675c6, which adds only records and the README,
and ``make signoff`` ran again alone from 03:36. It found every
stage up to date by content, so the sign-off command and the own checks
judged the second build's own results. ``make check-repeat``, one of those
checks, holds each stage's result to ``runs/stage_checksums.txt``, and the
sign-off command's ``record`` check holds its figures to
``runs/signoff.csv``.

2. Result
=========

The second build's ``make signoff`` gave::

  SIGNOFF PASS grodno_pimc: 31 passed; not applicable: frozen, levels, faults
  PASS  record       19 of 19 items passed, 0 s

and every own check passed, among them::

  check-repeat: stage_checksums: 13 of 13 stage files equal runs/stage_checksums.txt
  FIGURE slow clk register spread   0.423 ns  target  0.30  MISSED by 0.123, within the listed 0.616
  FIGURE fast clk register spread   0.232 ns  target  0.15  MISSED by 0.082, within the listed 0.327

The make ended at 04:21 without a failed target. Its figures equal those
of ``signoff-17``: setup +0.190 ns, hold +0.003 ns, 84.592 mW, 6,970
excepted endpoints.

Before the sign-off, ``make stage-checksums`` in each build folder gave
equal tables::

    file                         form   sha1 [0:20)
    base/1_2_yosys.v             bytes  e2e7b0381a05964c6b69
    base/1_synth.odb             bytes  dc45f9ec9a11a93b4cb7
    base/2_1_floorplan.odb       bytes  0baa89c4f72c1fd29877
    base/2_4_floorplan_pdn.odb   bytes  3b778f84a0a66a1caa08
    base/3_3_place_gp.odb        bytes  35efcfebc42d83e125c3
    base/3_4_place_resized.odb   bytes  26a3f43a1ea349bf915b
    base/3_5_place_dp.odb        bytes  9f518a5052d736b4457a
    base/4_1_cts.odb             bytes  4a6ce92690674272ba50
    base/5_1_grt.odb             def    7a3ed6284e962e9a7489
    base/5_2_route.odb           def    16f9274fc810f90fb825
    base/6_final.odb             def    1d56b131e21d038a6dbb
    eco/6_final.odb              def    e3edc3c150d8221473d6
    eco/6_final.gds              gds    8e9447f722ce5dc5a7d5

The two builds took the same time at each stage within 1% (route 3,417 and
3,411 s, the ECO pass 1,758 and 1,748 s).

3. Not run
==========

Both builds ran on one machine, so this run shows that the flow repeats
from a fresh clone at another path, not across machines. Placement
repeated on an Intel and an AMD processor in run ``repeat-14``.
