.. ============================================================================
.. signoff-03.rst : clean checkout to GDS and sign-off with fitted parasitics
.. ============================================================================

=============================================================
Run signoff-03: clean checkout to sign-off, fitted parasitics
=============================================================

1. Change
=========

The run is ``make signoff`` in a fresh clone of commit 80e34e6 with an empty
build folder, on eight threads, in one go: no stage was restarted. Against
``signoff-01`` it has three changes, each from a cause found in that run.

- The flow's wire estimates use per-layer resistance and capacitance fitted
  by least squares to ``signoff-01``'s sign-off extraction
  (``scripts/fit_layer_rc.py``, ``flow/layer_rc.tcl``). The platform's values
  put Metal5 at 0.086 fF/um where the extraction gives 0.200 fF/um, and a
  placed buffer's net that the router took round two banks (490 um apart,
  2,088 um routed) carried 447 fF against the 300 fF limit.
- Repair keeps margins: 20% on capacitance and slew, 0.1 ns on setup and
  0.05 ns on hold (0.03 ns before).
- After the tree, ``flow/clock_split.tcl`` moves a tree buffer cut off from
  its sinks by a bank to them, copies it for a group of cut-off sinks, and
  copies tree buffers with more than 8 sinks. In this run it treated 24 nets
  (14 buffers moved, 10 copies with 17 sinks) and copied 3 buffers for
  fanout.

2. Flow
=======

The following table gives the flow's own figures at each stage (its SDC,
estimated parasitics, slow-corner setup and fast-corner hold; the repair
figures are the resizer's, against its margins).

============================  ===========  ===========  ===========  ===============
Figure                        Placement    Clock tree   Global       Detailed
                                                        route        route
============================  ===========  ===========  ===========  ===============
Setup WNS before repair (ns)  -0.656       -1.556       -2.175
Setup WNS after repair (ns)   +0.094       -0.219       -0.011
Hold WNS after repair (ns)    -0.271 (1)   +0.050       +0.050
Hold buffers                               992          218
Slew and capacitance buffers  329                       301
Overflow                                                0
Antenna violations                                      411, 19, 3,  30, then 1,
                                                        then 1       then 0
Diodes                                                  394          48
Router DRC markers                                                   0
Elapsed time                  18 min       9 min        28 min       1 h 58 min
============================  ===========  ===========  ===========  ===============

(1) Hold is repaired after the tree.

Global routing left no overflow (Metal2 48.0%, Metal3 46.1%, Metal4 20.7%,
Metal5 20.7% of the derated capacity). Detailed routing reached 0 markers at
its seventh iteration (26,233 after the first), 57 minutes in, and both
antenna rounds ended at 0 markers. The whole flow from synthesis to the
hand-off views took 3 h 30 min.

The clock report on the final database (placement parasitics) gives an
insertion delay at the registers of 3.36 to 3.90 ns at the slow corner (mean
3.67 ns, spread 0.55 ns) and 3.63 to 3.96 ns at the banks; the ring clock
spreads 0.014 ns. The tree builder inserted 156 delay buffers to balance the
clock's latency (174 in ``signoff-01``).

3. Sign-off
===========

The sign-off command ran on the final database with ``-j 8``.

=============  ==========  ==========================================================
Check          Result      Figure
=============  ==========  ==========================================================
lock, design   pass
bench          pass        15 of 15
coverage       pass        3 of 3
mutants        pass (2)    27 of 30 (90%), control 19 of 20 (95%)
gatesim        pass        22 of 22
size           pass
equiv          pass        6 of 6
rtl            pass (2)    7 of 7; 11,943 of 11,954 register next states and all
                           141 outputs proved, 11 compare points on 64 random runs
                           of 20,000 cycles with no difference
structure      pass        7 of 7
crossings      pass        8 of 8
placement      pass
macros, grid   pass
routing        pass (2)    6 of 6; 0 opens, shorts or rule violations, 6.88 m of
                           wire, 737,703 vias
antenna        pass        1 of 1
power          pass        4 of 4
ir             pass (2)    VSS 0.080%, VDD 0.074% (limit 3%), at the 499 and 514
                           feed points of the chip's TopMetal2 crossings
parasitics     pass
corners        pass
slack          open        func setup -0.564 ns (30 of 24,285 endpoints, TNS
                           -5.45 ns); hold -0.162 ns slow (8 endpoints),
                           -0.120 ns fast (71 endpoints), the same in shift mode
electrical     open        1 capacitance miss: a bank's A_DOUT[46] drives 68.4 fF
                           (limit 64 fF) at the slow corner; no slew or fanout miss
clocks         open        clock slew at the typical corner 363.2 ps on 14 of
                           11,771 register clock pins (limit 150 ps); skew at the
                           port registers 0.793 ns on 1 of 410 (limit 0.5 ns)
constrained    pass        19 of 19
exceptions     pass        3 of 3
sdc            pass        23 of 23
lvs            pass (2)    10 of 10; 807,554 instances, 109,866 nets, 438 ports
drc            pass (2)    3 of 3; 590 rules of the kit's main deck, 0 markers;
                           extra rules and density not run, see (2)
=============  ==========  ==========================================================

(2) The whole run did not end: 100 minutes into the command its DRC decks
were still running (in ``signoff-02`` two of the kit's extra decks ran more
than 2 h 30 min single-threaded), and the session that ran it ended before
the command printed these six checks. They were run again on the same final
database with ``signoff run --only drc,lvs,ir,rtl,mutants,routing -j 6``
at commit 7991b87, whose configuration leaves out the kit's extra DRC rules
(``[decks] extra_rules = false``), as a release of over 10,000 cells does;
the command notes it on every run. Density rules are not run either: the
configuration does not ask for them, and the block has no metal fill. That
run took 54 minutes, DRC 52 of them.

Against ``signoff-01``, setup went from -1.794 to -0.564 ns (148 to 30
endpoints), slew misses from 103 to 0, capacitance misses from 112 to 1,
fanout misses from 2 to 0, and clock pins over the slew limit from 86 to 14.
The worst setup path runs from ``u_regs.weight_read_canceller[0]`` to
``u_snapshot.weight_read_value[19]`` through a ``sg13g2_nor2_1`` that drives
153.7 fF (1.59 ns) and a chain of three placed ``sg13g2_buf_1`` cells
(0.86, 0.76 and 0.61 ns); the global router's repair left them, and the ECO,
which repairs against the extraction, is the step for them. The hold misses
are again the banks' address and data inputs (``A_ADDR[5]`` of the
correlation store's bank 3, ``A_DIN`` of bank 0).

The worst three of the 14 clock pins over the slew limit (363 ps) hang on
``clknet_6_10_0_clk_regs``: a level-6 buffer of the register tree at
(1283, 1111) whose sinks spread from x = 976 to 2,410 um along the notch's
south-facing edge, 1.4 mm of wire on one ``sg13g2_buf_16``. That net is not
cut off by a bank, so the tree step does not treat it; a tree net's length
is not yet bounded. The other eleven are on gated-clock leaves (153 to
194 ps): six on a leaf of the accumulator's even clock and five on leaves of
two lanes' weight gates. The port-skew miss is a read-data register of the
correlation store (``g_read[2].held[10]``) whose clock arrives 0.79 ns after
the mean of the port registers.

The project's own checks were run by hand on the final database while the
sign-off command ran (``make check-layout check-withdrawn check-scan``);
``make signoff`` runs them again after the command. The floorplan check
passes (52.23% over the L with 1.763 mm2 of cells, 109,509 instances), no
shape lies in the notch on any of 36 layers, and no withdrawn macro is in
the netlist or the GDS. The chain check and the shift simulation through
every chain pass on the final database and netlist (eight chains of 1471 or
1472 flops, one lockup latch) and fail on their bad inputs. The clock report
is quoted in section 2.

4. Timing ECO
=============

Run ``eco-03`` is ``make eco`` at commit 4863ef8 (the mended ECO script),
which read this run's final database with its sign-off extraction. Its own
timing before the repair matched the sign-off figures to the picosecond (setup
-0.564 ns, TNS -5.449 ns, fast hold -0.120 ns).

=================================  =================  =======================
Figure                             Before             After repair
=================================  =================  =======================
Setup WNS, slow (ns)               -0.564             +0.023
Setup TNS, slow (ns)               -5.449             0
Hold WNS, fast (ns)                -0.120             +0.030
Cells                                                 29 buffers in 22 nets
                                                      (fanout, 1 capacitance
                                                      miss), 43 resized
                                                      (setup), 19 hold
                                                      buffers
=================================  =================  =======================

It routed 2,885 nets again: 4,745 markers after the first iteration, then
1,091, 982, 18, 2, 2 and 0 at the seventh. One antenna round (10 nets) routed
to 0 markers again, and the antenna check then found none. The ECO took
62 minutes and its final step 12 more. The sign-off command then ran on the
``eco`` variant's final database with ``--only
slack,electrical,clocks,antenna,routing`` and ``-j 4``:

=============  ==========  ==========================================================
Check          Result      Figure
=============  ==========  ==========================================================
antenna        pass        1 of 1
electrical     pass (3)    19 of 20; no slew, capacitance or fanout miss at any
                           corner
slack          open        func setup -0.272 ns (20 of 24,285 endpoints, TNS
                           -2.00 ns); hold -0.010 ns at the fast corner
                           (3 endpoints, a bank's A_MEN), the same in shift mode;
                           no hold miss at the slow corner
clocks         open        clock slew at the typical corner 367.5 ps on 14 register
                           clock pins; port-register skew 0.791 ns on 1 of 410,
                           as before the ECO
routing        not ended   still running when this record was written
=============  ==========  ==========================================================

(3) The one item that failed is the pending row for the base database's
capacitance miss, which the ECO removed: the command asks for the row to go
when nothing fails under it. The row stays while the base database misses.

The worst setup path after the ECO, from ``u_lane1.at_edge[14]`` to
``u_lane1.g_three.weight_total[12]``, runs through an ``sg13g2_a221oi_1``
that drives 58.7 fF (1.05 ns) and an ``sg13g2_o21ai_1`` that drives 84.1 fF
(1.20 ns). The ECO's own timing gave +0.023 ns before it routed; whether
these loads grew in its routing or were light in its estimate of new nets
was not looked into. A second ECO pass on this database, with
the extraction of the ECO's own result, is the next step; it was not started
in this session.
