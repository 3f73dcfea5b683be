.. ============================================================================
.. signoff-11.rst : clean checkout with the ECO's capacitance step
.. ============================================================================

===================================================================
Run signoff-11: clean checkout with the ECO's capacitance step
===================================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 0c36061
with an empty build folder, on the 14 threads that the Makefile pins. Against
``signoff-10`` (b2708d3) the only change is the ECO's capacitance step
(``flow/eco_cap.tcl``): each pass lists the drivers over the Liberty limit
before and after ``repair_design``, and after its timing repair gives every
driver over the limit less ``CAP_MARGIN`` (20%) the smallest size of its
cell that carries the load, or a buffer where none does.

The run started at 18:09 and its sign-off verdict came at 23:39, 5 h 30 min
later. The machine of this session was slower than ``signoff-10``'s: 15 cores of
2.0 GHz with about 11% of the time stolen (``top``), and no other job ran.
The stages that ``signoff-10`` gives took the following times.

==================  ===========  ===========
Stage               signoff-11   signoff-10
==================  ===========  ===========
synth               230 s        96 s
floorplan           100 s        31 s
place               970 s        463 s
cts                 439 s        220 s
grt                 1,117 s      511 s
route               5,636 s      1,882 s
final, gds          528 s        368 s
extract-base        458 s        306 s
eco (pass 1)        3,360 s      1,470 s
eco-final           508 s        348 s
extract-eco         845 s        510 s
eco2 (pass 2)       1,426 s      1,026 s
eco-final           557 s        314 s
==================  ===========  ===========

The base's detailed routing ran 12 iterations to 0 markers (15,101 after
the first), then two antenna rounds of 4 iterations each to 0.

The base is not the same as ``signoff-10``'s, though its stages' inputs
are: the first ECO pass began at setup -2.400 ns (TNS -40.3 ns) and hold
-0.057 ns, where ``signoff-10``'s began at -2.226 ns (TNS -38.3 ns) and
-0.067 ns. At one thread count the flow repeats on one machine; on another
machine it does not.

2. Capacitance in the first ECO pass
====================================

The pass's log, on the sign-off extraction of the base, before
``repair_design``::

  Capacitance on the extraction, before repair_design: 3 drivers over the limit less 0.0%
    place43702/X (sg13g2_buf_1) drives 309.3 fF, limit 300.0 fF; net net43701, SIGNAL, 2 pins, net dont_touch 0, cell dont_touch 0, PLACED
    place43461/X (sg13g2_buf_1) drives 457.2 fF, limit 300.0 fF; net net43460, SIGNAL, 9 pins, net dont_touch 0, cell dont_touch 0, PLACED
    place39458/X (sg13g2_buf_1) drives 351.4 fF, limit 300.0 fF; net net39457, SIGNAL, 8 pins, net dont_touch 0, cell dont_touch 0, PLACED

``repair_design`` then reported 2 capacitance violations (RSZ-0036), 1
cell resized and 20 buffers in 19 nets, and 0 nets remaining; but in the
same session's timing two of the three drivers were still ``sg13g2_buf_1``
at the same loads::

  Capacitance after repair_design: 2 drivers over the limit less 0.0%
    place43702/X (sg13g2_buf_1) drives 309.3 fF, limit 300.0 fF; net net43701, ...
    place39458/X (sg13g2_buf_1) drives 351.4 fF, limit 300.0 fF; net net39457, ...

These are ``signoff-10``'s two misses, at the same figures within 0.7 fF.
Neither cell nor net is dont_touch, and both are plain signal nets, so
``repair_design`` counts them and leaves them; why it does so inside the
resizer was not found, since the tool's source is not on the machine. The
new step, after the timing repair and the second legalization, resized 13
drivers over 240 fF (300 fF less 20%), among them::

  Capacitance: place43702 (sg13g2_buf_1, 309.3 fF, limit 300.0 fF) resized to sg13g2_buf_2
  Capacitance: place39458 (sg13g2_buf_1, 351.4 fF, limit 300.0 fF) resized to sg13g2_buf_2
  Capacitance repair at a margin of 20.0%: 13 drivers
  Capacitance before routing: 0 drivers over the limit less 0.0%

The other eleven were three ``inv_1`` to ``inv_2``, five ``buf_1`` to
``buf_2`` and three ``sdfrbpq_1`` to ``sdfrbpq_2``, between 243.4 and
289.4 fF.
The pass's timing after the step: setup +0.301 ns, hold +0.030 ns
(estimates, unchanged by the step).

3. First ECO pass
=================

==========================================  ========================================  ==============================
Figure (the pass's own log)                 Pass 1 (on the base)                      Pass 2 (on pass 1)
==========================================  ========================================  ==============================
Start, setup slow / hold fast               -2.400 ns (TNS -40.3) / -0.057 ns         +0.060 / -0.018 ns
Capacitance over the limit, before and      3 / 2                                     0 / 0
after repair_design
Weak drivers buffered, by round             106, 6, 4, 3, 2, 2, 2, 0                  5, 0
After the first repair                      +0.263 / +0.030 ns (117 hold buffers)     +0.295 / +0.032 ns (17 hold
                                                                                      buffers)
After the second repair                     +0.301 / +0.030 ns                        +0.302 / +0.032 ns
Capacitance step                            13 drivers resized, 0 left over           0 drivers
Nets routed afresh                          370                                       80
Router markers by iteration                 5,352, 2,065, 1,883, 397, 80, 0           934, 524, 481, 4, 0
Antenna round                               8 nets, then 1,256 ... 0 markers          none needed
==========================================  ========================================  ==============================

Pass 2 reads the sign-off extraction of pass 1, and its start figures
equal that extraction's slack given below (+0.060 and -0.018 ns).

The sign-off command's slack, electrical, antenna, clocks and parasitics
checks on pass 1 (``make extract-eco``, ``build/extract/eco``)::

  PASS  antenna      1 of 1 items passed
  FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row grodno_pimc:electrical: remove the row
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        37 of 39 items passed
          fail hold/func/fast_1p32V_m40C: -0.018165 ns (at least 0), u_cancel2.difference[66]$_DFF_P_/Q to u_lane2.iso_estimate[56]$_DFF_P_/SCD; 5 of 24279 endpoints miss, by 0.05576 ns in all
          fail hold/shift/fast_1p32V_m40C: -0.018183 ns (at least 0), ... 5 of 24280 endpoints miss, by 0.0558 ns in all
  PASS  clocks       16 of 16 items passed
  figures: period_ns=8.68 setup_slack_ns=0.060428 hold_slack_ns=-0.018183

The electrical check's items give, at the slow corner, the worst slew at
``u_history2.u_mem_pair.u_bank1.u_sram/A_REN`` (0.4867 ns of 0.5952 ns),
the worst capacitance at ``u_rls.u_corr_store.u_bank0.u_sram/A_DOUT[43]``
(62.1 fF of the constraints' 64 fF at bank outputs) and the worst fanout 8
of 8.

So on pass 1 no driver is over its capacitance limit any more, and the
electrical check's only failure is the pending row that nothing fails
under. Setup at the slow corner is +0.060 ns against the pass's estimate of
+0.301 ns. Hold misses by 0.018 ns on 5 scan inputs at the fast corner, so
the closure ran the second pass. The command's clock figures of pass 1: mean
arrival at the slow corner 3.243 ns on ``clk`` and 0.954 ns on
``ring_clk``, ``clock_skew_ns`` 0.585, ``port_skew_ns`` 0.205 and
``clock_slew_ps`` 95.6.

4. Second ECO pass, the command's checks
=========================================

As soon as pass 2's final database stood, the sign-off command's slack,
electrical, antenna, clocks and parasitics checks were run on it by hand,
beside the run's views stage (``signoff run signoff/grodno_pimc.toml
--only parasitics,slack,electrical,antenna,clocks -j 6 -D variant=eco2
--out build/extract/eco2_check/grodno_pimc``, at the lowest priority)::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=8.68 setup_slack_ns=0.2054 hold_slack_ns=0.024301
  SIGNOFF PARTIAL grodno_pimc (not signed off): 5 passed; not run: ...

Items of that run:

- setup at the slow corner +0.2054 ns, ``u_lane0.at_edge[14]`` to
  ``u_lane0.g_three.weight_difference[11]``; in shift mode +0.415 ns;
- hold at the fast corner +0.0243 ns; recovery +3.181 ns and removal
  +0.778 ns at the slow corner;
- electrical: the worst slew 0.4867 ns of 0.5952 ns at a bank's
  ``A_REN``, the worst capacitance 62.1 fF of 64 fF at a bank's
  ``A_DOUT[43]``, the worst fanout 8 of 8;
- clocks: mean arrival of ``clk`` at the slow corner 3.243 ns (typical
  2.051, fast 1.377), of ``ring_clk`` 0.954 ns; ``clock_skew_ns`` 0.586,
  skew at port registers 0.205 ns (limit 0.5), clock slew at the
  registers 95.6 ps at the typical corner (limit 150).

The electrical row was removed from ``signoff/pending`` after pass 1's
electrical check (commit cc4599e), and the run's checkout was
fast-forwarded to that commit before its sign-off step began. That commit
changes only the pending list, which no stage of the flow reads.

5. Whole sign-off
=================

The run's sign-off step (``signoff run signoff/grodno_pimc.toml -j 14 -D
variant=eco2 --record``) took 2,654 s, DRC the longest. Its last line::

  SIGNOFF PASS grodno_pimc: 30 passed; not applicable: frozen, levels, faults, record

Figures of that run (``runs/signoff.csv``, renewed by ``--record``):
setup +0.205 ns, hold +0.024 ns, cell area 1,777,811 um2, wire length
7,009,937 um, power 83.68 mW on the ``workload`` run at the typical corner,
169,504 cells after synthesis. Items of its checks:

- IR: 0.087% on VSS (1.04 mV) and 0.110% on VDD (1.32 mV), limit 3%;
- DRC: 590 rules of the kit's main deck, 0 markers; LVS: 802,036
  instances, 108,609 nets and 438 ports compared, 0 opens, 0 shorts;
- routing: 0 of 107,756 signal nets open, 0 violations, 0 shorts;
- equivalence: 141 of 141 outputs and 11,770 of 11,770 registers proved
  equal to the synthesized netlist; ``rtl`` 7 of 7;
- gate-level simulation 22 of 22, bench 15 of 15, coverage 99.614% of
  lines and 99.28% of branches, mutants 27 of 30 (19 of 20 in control);
- size: 82,426 cells without buffers and ties (at most 93,000);
- goals: receive latency 3 cycles, reference latency 18 cycles, output rate
  7.6805 Msps, die area 7,565,831 um2.

The project's own checks after it: ``check-withdrawn``, ``check-fourstate``
and ``check-fourstate-gates``, ``check-layout``, ``check-scan`` (chain
check and shift simulation, each also failing on its bad inputs) and
``clock-report`` passed. ``check-mutant-proofs`` ended after this record
was first written: its four proofs passed (``frame_reset`` in 68 s,
``solver_reset`` 25 s, ``weight_gate`` 147 s, ``ring_reset`` 14 s), and
``make signoff`` exited with status 0 after 20,903 s, so every own check
passed.

``make check-layout`` run by hand on the same final database, beside the
sign-off step, gave utilization over the L of 52.49% (1,777,811 um2 of
108,249 standard cells, 8 banks of 1,200,819 um2, L 5,674,373 um2) and no
shape in the notch on any of 36 layers.

6. What is open
===============

- Release 1.0: ``signoff run signoff/grodno_pimc.toml --release`` on
  these results has not been run; at this machine's speed it would have
  ended after the session's landing time. The integration notes' figures
  are still ``signoff-07``'s, and the views of this run were built and
  checked by ``make views`` but their figures are not in the notes.
- The base of this run differs from ``signoff-10``'s with the same inputs
  (section 1), so whole-run figures repeat only on one machine.
- The worst capacitance at a bank output is 62.1 fF of the constraints'
  64 fF, the closest margin of the electrical check.
- Why ``repair_design`` reports capacitance violations repaired and leaves
  the drivers as they were (section 2) is not known; the ECO's own step
  stands in for it.
