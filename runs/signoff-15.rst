.. ============================================================================
.. signoff-15.rst : sign-off of the mended RTL and layout
.. ============================================================================

================================================
Run signoff-15: sign-off of the mended RTL
================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 10bbfa9
with an empty build folder, on the 14 pinned threads of an AMD EPYC
machine with 15 cores, from 04:13. Commit 10bbfa9 adds to run
``signoff-14``'s flow the ECO's buffers at bank pins and a third ECO pass
(section 3). Every stage up to global routing gave the checksum that
``signoff-14`` recorded, so the base layout is that run's.

The stages took the following times.

=================  ========
Stage              Time
=================  ========
synth              122 s
floorplan          45 s
place              508 s
cts                276 s
grt                6,242 s
route              2,167 s
final, gds         368 s
extract-base       306 s
eco (pass 1)       1,614 s
eco-final          374 s
extract-eco        591 s
eco2 (pass 2)      1,059 s
eco-final          331 s
extract-eco2       476 s
=================  ========

2. Views and the pending list
=============================

The closure chose ``eco2``, but the views step then stopped::

  stage.sh: input .../eco3/6_final.odb of views-layout is missing

``VIEWS_DB`` is exported with the final variant as the top make read it,
before the closure had written one, and the fallback had become the
chain's new last pass. On the extraction of ``eco2`` the sign-off command
also failed slack, electrical and clocks, each only on the item "nothing
fails under the pending row", since the three rows of ``signoff-14`` no
longer matched a miss. Commit 12d8b5d runs the second call of ``make
signoff`` without ``VIEWS_DB`` and empties the pending list; neither is
read by a stage before the views. The checkout was moved on to 12d8b5d and
``make signoff SIGNOFF_ARGS=--record`` ran again in the same build folder
from 08:21. Every stage up to ``extract-eco2`` was up to date by content,
the closure chose ``eco2`` again, and the views and the sign-off ran.

3. ECO passes
=============

The first pass buffered four bank outputs and bank 3's clock pin, as the
new steps read them on the base extraction::

  Bank output u_rls.u_corr_store.u_bank1.u_sram/A_DOUT[45] drives 64.7 fF, limit 64.0 fF; buffer eco_bankout_eco_48793 added
  Bank output u_rls.u_corr_store.u_bank3.u_sram/A_DOUT[13] drives 64.3 fF, limit 64.0 fF; buffer eco_bankout_eco_48795 added
  Bank u_rls.u_corr_store.u_bank3.u_sram: A_CLK slew slow 0.57 ns (limit 0.595) fast 0.40 ns (limit 0.380); buffer bankclkbuf_0 drives the pin

Two more outputs, at 63.3 and 61.0 fF, were within the 5% margin. The
first pass's extraction passed electrical and clocks (port skew 0.453 ns
against 0.5 ns, with the clock-spread mend of 8ae463c) and missed hold by
0.026 ns on 7 endpoints at the fast corner. The second pass repaired
them, and its extraction passed every judged check, so no third pass ran.

===============================  ==============  ==============  ==============
Figure                           signoff-14      signoff-15,     signoff-15,
                                 (eco2)          eco             eco2
===============================  ==============  ==============  ==============
Setup slack, slow                +0.126 ns       +0.184 ns       +0.219 ns
Hold slack, fast                 -0.057 ns       -0.026 ns       +0.007 ns
Port skew, ``clk``               0.780 ns        0.453 ns        0.453 ns
Bank clock slew, bank outputs    2 items over    pass            pass
===============================  ==============  ==============  ==============

4. Verdict
==========

The sign-off command gave::

  SIGNOFF PASS grodno_pimc: 30 passed; not applicable: frozen, levels, faults, record

Bench 15 of 15, gate-level simulation 22 of 22, equivalence 6 of 6, RTL
7 of 7, crossings 9 of 9, LVS 10 of 10 and DRC 3 of 3 passed among them.
The worst paths of the functional mode were these::

  setup/func/slow_1p08V_125C: 0.21903 ns, u_power_meter.path[0]$_DFFE_PN0P_/Q to u_power_meter.g_meter[0].power_register[31]$_DFF_PN0_/D
  hold/func/fast_1p32V_m40C: 0.006857 ns, u_rls.u_solver.folded_real[24]$_DFF_P_/Q to u_rls.u_solver.residual_ring[466]$_DFF_P_/SCD

The hold path is a scan link, whose data arrive through the chain's
shift input. The routed block, from the flow's final report of ``eco2``
scaled down, is in ``runs/signoff-15.png``.

.. image:: signoff-15.png

The main figures against release 1.0's record were as follows.

=======================  ==============  ===============
Figure                   signoff-15      Release 1.0
=======================  ==============  ===============
Setup slack              +0.219 ns       +0.205 ns
Hold slack               +0.007 ns       +0.024 ns
Power                    86.82 mW        83.68 mW
Cell area                1.811 mm2       1.778 mm2
Static IR drop           0.117%          0.110%
Timed endpoints          55,466          55,448
Excepted endpoints       6,966           6,954
Wire length              7.10 m          7.01 m
=======================  ==============  ===============

Every own check passed: ``check-withdrawn``, ``check-fourstate``,
``check-fourstate-gates``, ``check-layout``, ``check-scan``,
``clock-report``, ``check-mutant-proofs`` and ``record-checksums``, which
wrote the checksums of all 15 stage results into
``runs/stage_checksums.txt``. ``--record`` wrote ``runs/signoff.csv``.
``clock-report`` read the clock on the sign-off extraction as follows,
better than ``signoff-14`` but still short of the specification's targets
and of release 1.0's spread (0.616 and 0.327 ns)::

  FIGURE slow clk latest register   3.589 ns  target  2.80  MISSED by 0.789
  FIGURE slow clk register spread   1.226 ns  target  0.30  MISSED by 0.926
  FIGURE fast clk register spread   0.762 ns  target  0.15  MISSED by 0.612

5. Not done
===========

- The run was not repeated on a second machine. Its stages up to global
  routing equal those that ``signoff-14`` recorded on an AMD EPYC machine
  of the pool in the session before; whether this was the same host is
  not known. The later stages' checksums are recorded here for the next
  build on another machine.
- The hold slack of +0.007 ns at the fast corner leaves little room for a
  chip-level extraction that differs from the block's.
