.. ============================================================================
.. eco-07.rst : diagnosis of the ECO passes of signoff-07
.. ============================================================================

=====================================================
Run eco-07: diagnosis of the ECO passes of signoff-07
=====================================================

1. Run
======

The block is ``signoff-07``'s ``eco2``, the second ECO pass of ``make
closure``. Its own estimate was +0.032 ns of setup slack at the slow corner
and sign-off's extraction gave -0.396 ns. For the first pass (``eco``) the
figures were +0.070 and -0.455 ns. No flow stage was run again. The routed
databases, extractions and logs of ``signoff-07`` were read where they
stand, and every edit was made on a copy.

Each view below is one OpenROAD 26Q2 session (``scripts/eco_compare.tcl``,
four threads) on a variant's ``6_final.odb`` with the slow Liberty of the
run, the func constraints (``constraints/func.sdc``, as sign-off sources
them) and one set of parasitics. The sign-off view reads sign-off's slow
extraction and gives -0.3958 ns, TNS -0.533 ns, on
``u_snapshot.weight_read_value[18]``, the figures of ``signoff-07`` to the
picosecond. The ECO view is what the repair works with. It reads the
extraction of the variant before, except that every net which the pass
made, whose pins it changed or whose driver it resized takes the placement
estimate of the final placement (``estimate_parasitics -placement`` with
``flow/layer_rc.tcl``). These nets are 115 new and 111 changed in the
second pass, and 478 new and 473 changed in the first. For the first pass,
the 157 clock nets that its clock mends made or dropped from the
extraction have no wire at all, which is what the pass itself saw
(section 2). The merged parasitics were written by a scratch script as one
SPEF, since ``read_spef`` leaves every net that its file lacks without
wire.

2. Cause
========

The difference comes from five causes, all of them on nets that the ECO
made or that its routing changed. They are taken in turn below and summed
up in the table at the end of this section.

``read_spef`` replaces the placement estimate of every net, and a net that
the extraction lacks is left with no wire at all. On ``eco2``'s database
with ``eco``'s extraction:

.. code-block:: text

   after estimate: new 18.20 changed 26.79 untouched 1.51
   after read_spef: new 0.00 changed 0.00 untouched 1.56
   after insert_buffer: test_net48205 105.17

A net that the resizer edits after the extraction is read is estimated
again (last line), so the buffers and resized cells of the repair were
timed with placement estimates. The clock mends come before the
extraction, though. In the first pass their 66 new clock nets and the 91
nets that ``scripts/spef_drop_nets.py`` removed from the extraction had no
wire load during its repair (7,456 fF by placement estimate, 8,746 fF
extracted). The intent stated in ``flow/eco.tcl``, that these nets keep
their estimate, does not hold.

The buffers at weak drivers are inserted at the driver's own location and
only legalized after the repair, with no timing afterwards. In the second
pass 19 of its 77 buffers ended more than 20 um from their driver, and the
worst path's ``eco_drive_eco2_2248121`` ended 102.7 um away (the largest
displacement that the log reports), 94 to 99 um west of both its driver
``_274993_`` and its load. Timed on the final placement with the same
estimates and the flow constraints, the second pass reads -0.114 ns where
the repair reported +0.032 ns.

The placement estimate is light on the pass's own nets by a fifth, and
much more on some of them (section 3). On the worst path of the second
pass, the three stages at the displaced buffer account for 0.276 of the
0.282 ns between the ECO view and sign-off (load in fF, delay in ns):

.. code-block:: text

   pin                         cell             load      load       delay     delay
                                                estimate  extracted  estimate  extracted
   _274993_/Y                  sg13g2_a221oi_1  21.83     33.65      0.5224    0.6968
   eco_drive_eco2_2248121/X    sg13g2_buf_4     30.42     40.97      0.3652    0.4454
   eco_drive_eco_047705/X      sg13g2_buf_4     19.17     20.21      0.1846    0.2060

The first of them is 116 um routed for 103 um between its pins, 91 um on
Metal3, and extracts at 0.26 fF/um against the fitted 0.18 fF/um, which
points to coupling in a crowded region rather than a detour. In the first
pass a detour dominates. The repair resized ``_279434_`` to
``sg13g2_a21oi_2``, and its two-pin output net ``_042910_`` (281 um between
the pins) was estimated at 51.2 fF and routed afresh over 843 um of Metal4
and Metal5, 184.7 fF. That net moves ``u_snapshot.weight_read_value[1]``
from +0.286 to -0.454 ns. Had the pass kept the base's extraction of the
net (254.7 fF), the endpoint would read -0.703 ns, so the pass's own
+0.070 ns shows that it worked with the estimate.

Nets that the ECO did not touch change as well. Of the 109,193 nets whose
pins are the same in both extractions, 1,464 changed by more than 1 fF and
23 by more than 20 fF, because the detailed router moves neighbours. The
antenna rounds after the repair add diodes without timing them:
``net39862``, driven by the ``sg13g2_buf_1`` ``place39863``, got 47 diodes
in the first round and went from 179.4 to 221.2 fF. The endpoints behind
it (``u_lane*.g_weight[*].weight_register[18]``) lost about 0.66 ns but
keep +0.61 ns at sign-off.

The following table sums up the causes with the largest case of each.

=================================  ==============================  ==========================
Cause                              Largest case                    Measured
=================================  ==============================  ==========================
Nets missing from the extraction   157 clock nets of ``eco``       8,746 fF extracted, timed
have no wire                                                       as 0
Buffers legalized after timing     ``eco_drive_eco2_2248121``      +0.032 to -0.114 ns on
                                   moved 102.7 um                  ``eco2``
Placement estimate light on new    ``eco2``: 1.20 times in sum,    0.276 ns on ``eco2``'s
and changed nets                   1.62 at the 90th percentile     worst path
Detour of a net routed again       ``_042910_``: 51.2 fF           0.74 ns on ``eco``'s
                                   estimated, 184.7 fF extracted   worst path
Untouched nets moved, diodes       1,464 nets over 1 fF,           0.66 ns on
                                   ``net39862`` +41.8 fF           ``weight_register[18]``
                                                                   (less, see section 6)
=================================  ==============================  ==========================

3. Estimate and extraction
==========================

The following table gives the worst endpoints of ``eco2`` in each view, in
ns, with the func constraints.

=============================================  ========  =============  ==============  ========
Endpoint                                       ECO view  Global route   ECO view,       Sign-off
                                                         on changed     estimate x1.25
                                                         nets
=============================================  ========  =============  ==============  ========
``u_snapshot.weight_read_value[18]``           -0.114    -0.163         -0.223          -0.396
``u_power_meter.magnitude[14]``                +0.101    +0.013         -0.215          -0.137
``u_power_meter.magnitude[15]``                +0.229    +0.141         -0.086          +0.004
``u_snapshot.weight_read_value[22]``           +0.190    +0.145         +0.025          +0.050
``u_power_meter.magnitude[13]``                +0.331    +0.243         +0.016          +0.094
WNS                                            -0.114    -0.163         -0.223          -0.396
TNS                                            -0.114    -0.163         -0.524          -0.533
=============================================  ========  =============  ==============  ========

Over the union of the 300 worst endpoints of the ECO view and of sign-off
(318 endpoints), the median moved by 0.000 ns, and 32 moved by more than
0.05 ns, 17 by more than 0.2 ns and 6 by more than 0.3 ns, each of them
through a net that the pass made or one that its routing changed. In the
first pass as it saw itself (376 endpoints), 150 moved by more than
0.05 ns, 47 by more than 0.2 ns and 4 by more than 0.3 ns, while endpoints
of the accumulator gained up to 0.54 ns once their capture clock had its
wire.

The next table compares the capacitance of the nets that each pass made or
changed, in fF of wire. The ratio columns give the extraction over the
estimate for nets of more than 1 fF.

=====================================  =====  ========  =========  =====  ======  ========
Nets                                   Count  Estimate  Extracted  Ratio  Median  90th
                                                                                  pct.
=====================================  =====  ========  =========  =====  ======  ========
``eco2``: new, placement               115    1,789     2,143      1.20   1.24    1.62
``eco2``: changed, placement           111    4,908     5,904      1.20   1.17    1.49
``eco2``: new, global route            115    1,917     2,143      1.12   1.07    1.51
``eco2``: changed, global route        111    5,367     5,904      1.10   1.12    1.32
``eco``: new, placement                478    6,278     7,235      1.15   1.01    1.49
``eco``: changed, placement            473    25,270    30,261     1.20   1.11    1.40
=====================================  =====  ========  =========  =====  ======  ========

The nets that the estimate missed most in the second pass are listed
below, in fF of wire. All but one are driven by a buffer of either pass.
The column before the pass gives the extraction of ``eco`` where the net
existed with other pins.

================================  =======  ==========================  ======  =========  ======  =========
Net                               Kind     Driver                      Before  Placement  Global  Extracted
                                                                                          route
================================  =======  ==========================  ======  =========  ======  =========
``_038844_``                      changed  ``eco_drive_eco2_6048159``  195.4   67.6       200.6   184.2
``net47693``                      changed  ``eco_drive_eco_6447769``   271.0   88.6       148.7   150.8
``net48092``                      new      ``fanout48093``                     121.1      158.1   168.4
``net48091``                      new      ``eco_drive_eco2_5848157``          104.7      109.7   145.7
``net37236``                      changed  ``eco_drive_eco2_5548154``  90.2    60.1       63.1    97.1
``eco_drive_eco2_net_2248120``    new      ``_274993_``                        18.2       20.7    30.0
``eco_drive_eco_net_047704``      changed  ``eco_drive_eco2_2248121``  17.4    26.8       26.0    37.3
================================  =======  ==========================  ======  =========  ======  =========

The global-route view ran ``global_route`` with the flow's layer
adjustments on a copy of ``eco2``'s database and ``estimate_parasitics
-global_routing`` on the changed nets (under 2 minutes in all). It halves
the error on the sum but recovers only 0.049 ns of the 0.282 ns on the
worst path, whose first net it puts at 20.7 fF. It does see the detour of
``_038844_``, which the placement estimate puts at a third of its
extraction. A cap scaled by 1.25 on the
estimate covers the median and leaves the worst path 0.173 ns short, while
making others pessimistic by up to 0.09 ns.

4. Antennas
===========

Both remaining nets run about 380 um along the lanes' weight registers,
from x = 1,850 to 1,900 um over to x = 1,475 to 1,520 um, and neither was
touched by the repair. The ECO's detailed routing moved them as
neighbours, and the two antenna rounds were spent elsewhere. The first
round put 47 of its 50 diodes on ``net39862`` and 3 on other nets, the
second put 5 on ``_024616_`` and 1 on another net, and the check after the
last routing only writes its report. ``check_antennas`` on the final
database agrees with sign-off.

================  ====================  ==================================  ======  ======
Net               Driver                Violating gate                      Ratio   Diodes
================  ====================  ==================================  ======  ======
``_024616_``      ``_260537_``          ``u_lane1.g_weight[12].``           234.11  5
                  (``sg13g2_a21o_1``)   ``weight_register[19]/D``
``net44246``      ``place44247``        ``u_lane0.g_weight[6].``            213.85  0
                  (``sg13g2_buf_1``)    ``weight_register[1]/SCE``
================  ====================  ==================================  ======  ======

``_024616_`` has 477 um of Metal3, 147 um of Metal4 and 75 um of Metal2.
Its diode ``ANTENNA_519`` stands 10 um from the violating gate, but the
router joined it through a Via3 to a Metal4 strap at x = 1,508.64 um, to
which the gate's own Metal3 stub also climbs. At Metal3 the gate reaches
the net's Metal3 trunk through Metal2 and sees no diode (partial ratio
229.27), and the diode counts only from Metal4 on (required ratio 133,242
there). ``net44246`` has 335 um of Metal3, 171 um of Metal2, 96 um of
Metal5 and 66 um of Metal4. Its gate hangs from a 160 um Metal2 drop onto a
237 um Metal3 trunk, so it reaches 79.01 on Metal2 and 213.85 on Metal3.
It was among the violating nets of neither round, so it broke the rule in
the last routing, after which no round was left
(``MAX_REPAIR_ANTENNAS_ITER_DRT`` is 2).

The ECO calls ``repair_antennas`` without the flow's margin, because the
margin is added by a wrapper that only the global routing step defines.
With the margin on a copy of the final database (fillers removed), the
tool adds six diodes, five on ``net44246`` and one 27 um from
``_024616_``'s violating gate:

.. code-block:: text

   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 6 diodes.
   diode ANTENNA_528 on net44246 at 1657.92 1300.32
   diode ANTENNA_525 on _024616_ at 1533.12 1130.22

Without removing the fillers first, the diodes cannot be legalized
(DPL-0036). The wires of both nets were then destroyed and the block was
routed again in the same session (incremental global route, then
``detailed_route`` to at most 12 iterations). The router's markers went
373, 320, 324, 3, 2, 2 and 0 in 30 minutes on four threads, and the check
of the whole block passes:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The next table gives the cumulative area ratios of the two gates before
and after the trial.

==============================================  ======  =====================  ===================
Gate                                            Layer   ``eco2``               Trial
==============================================  ======  =====================  ===================
``u_lane1.g_weight[12].weight_register[19]/D``  Metal3  234.11 (required 200)  115.09 (diode seen)
``u_lane0.g_weight[6].weight_register[1]/SCE``  Metal2  79.01                  0.56
``u_lane0.g_weight[6].weight_register[1]/SCE``  Metal3  213.85 (required 200)  39.49 (diode seen)
==============================================  ======  =====================  ===================

The trial database has no fill, and its timing, GDS and sign-off checks
were not run.

5. Fix
======

The following changes to ``flow/eco.tcl`` follow from the figures above.
None was made in this run.

- After the repair and the detailed placement, time the design again with
  one merged SPEF. It holds the extraction for every net whose pins are
  unchanged and a placement estimate, scaled by 1.25, for the nets that the
  pass made or whose pins it changed, the clock mends' nets included. Repair
  again until the slack holds. This removes the zero-wire clock nets and
  the 0.146 ns between the repair's figure and the same estimate on the
  final placement.
- Insert each buffer at a free legal site next to its driver, and legalize
  each round's buffers before the next round is timed, so that no buffer
  is moved 100 um after it was judged.
- Keep a setup margin of 0.3 ns in ``repair_timing`` for the last pass.
  It covers the 0.28 ns measured on the final placement of ``eco2``, and at
  sign-off only 37 endpoints are within 0.3 ns, so the repair stays small.
  A resized driver of a long detoured net (``_042910_``, 0.74 ns) is beyond
  any margin. Such a net should be timed with its old extraction, the
  closer and the safer value (254.7 fF against 184.7 fF routed again, where
  the estimate gave 51.2 fF).
- Antenna rounds with ``-ratio_margin $::env(ANTENNA_RATIO_MARGIN)``, in
  which the wires of every violating net are destroyed after the diodes go
  in, so that the router joins the diodes afresh, as in the trial. Allow up
  to four rounds, and let the step fail if the last check still reports a
  violation. A net that would take more diodes than it has gates, such as
  ``net39862``, is better split by a buffer near its far gates, which mends
  the antenna without the 42 fF.

6. Not checked
==============

Hold and the fast corner were not compared. The pass-1 view with the
clock mends' nets at zero wire was timed on the final placement, not on the
placement that the repair saw, and none of the ECO passes was run again
with the changes above. The global-route view used a global route of the
whole block, not the ECO's incremental one. That the resizer estimates a
resized cell's nets again was inferred from the first pass's +0.070 ns,
not tested. ``replace_cell`` alone does not do it, as a session showed. Three
nets that gained diodes (``net39862``, ``_024616_``, ``net44238``) read
up to 50.7 fF lighter in the ECO view than their SPEF entry because the
diode pins are missing from it, which overstates the drift of the
``weight_register[18]`` endpoints (0.66 ns) by part of that stage.
