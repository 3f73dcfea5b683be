.. ============================================================================
.. signoff-14.rst : first sign-off of the mended RTL
.. ============================================================================

================================================
Run signoff-14: first sign-off of the mended RTL
================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ea2feb2
with an empty build folder, on the 14 pinned threads of an AMD EPYC
machine with 15 cores. The commit holds the mended RTL (run ``rtl-14``),
the new layout (inset rows, spare cells, the clock-13 tree) and the global
routing settings of run ``grt-14``. The run started at 23:56.

The stages took the following times.

=================  ========
Stage              Time
=================  ========
synth              96 s
floorplan          41 s
place              506 s
cts                232 s
grt                4,883 s
route              1,408 s
final, gds         326 s
extract-base       250 s
eco (pass 1)       797 s
eco-final          330 s
extract-eco        465 s
eco2 (pass 2)      807 s
=================  ========

Global routing took 75 minutes of hold repair (run ``grt-14``, section 4).
Detailed routing reached 0 markers in 23 minutes.

2. First ECO pass
=================

The sign-off command's checks on the first pass (``make extract-eco``,
``build/extract/eco``) failed on slack, clocks and electrical::

  fail setup/func/slow_1p08V_125C: -0.043945 ns (at least 0), u_rls.u_corr_store.g_read[3].held[0]$_DFF_P_/Q to u_rls.u_solver.shift_step[2]$_DFFE_PN0P_/D; 3 of 24292 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.26152 ns (at least 0), u_history1.write_word[8]$_DFF_P_/Q to u_history1.u_mem_pair.u_bank0.u_sram/A_DIN[8]; 567 of 24283 endpoints miss
  fail port_skew/func/slow_1p08V_125C/clk: 0.7786 ns (at most 0.5), u_rls.u_accumulate.window_low[15]$_DFF_P_/CLK at 3.501, mean 2.723; 1 of 410 port registers over
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rls.u_corr_store.u_bank1.u_sram/A_DOUT[45] 65.9 fF (at most 64)
  fail slew/func/typ_1p20V_25C: 1 pins over; worst u_rls.u_corr_store.u_bank3.u_sram/A_CLK 0.4831 ns (at most 0.476)

The closure therefore ran the second pass, which repairs timing only
(setup from -0.044 to +0.302 ns and hold from -0.262 to +0.030 ns on its
own estimate).

The port skew comes from the first pass's clock edits. The register
``window_low[15]`` ends scan chain 7 and drives ``scan_out[7]``. Its
branch starts at ``clkspread_224``, which took 0.899 ns at the fast corner
from the port's root buffer:

::

     6  754.4443    0.0303    0.0722    0.1091 ^ clkport_clk/X (sg13g2_buf_16)
     1   22.5810    0.0504    0.8987    1.0078 ^ clkspread_224/X (sg13g2_buf_16)

The pass splits each tree net whose sinks spread over 400 um and hangs
copies of its driver on the driver's input. The tree's root net spreads
over the whole block, and since run ``clock-11`` a root buffer at the port
drives the root's input, so the pass hung five copies of the root on that
buffer, up to 1.9 mm from it. The tree step splits the same nets before
the root buffer exists, so it never met this case. Bank 3's clock pin,
in the north-west corner, is reached through three buffers about 0.2 ns
apart, and its slew is 7 ps over the limit at the typical corner.

3. Verdict
==========

The second pass was the final variant. Views were written and checked
(every port's timing model within the bounds). The sign-off command gave::

  SIGNOFF FAIL grodno_pimc (not signed off): 25 passed; failed: crossings, slack, clocks, electrical, rebuilt; not applicable: frozen, levels, faults, record

The following table gives its failing items and what followed.

===========  ===================================================  ==================================
Check        Item                                                 Followed by
===========  ===================================================  ==================================
crossings    chain 6 now ends on ``u_ring_node.stage_taken``,     the entry names it (68a5666);
             not on the flop that the list named                  9 of 9 on this final database
rebuilt      the committed pin order lists Metal1 supply          pin order renewed (68a5666);
             shapes at the edge, which the inset rows removed     signal pins unchanged
clocks       port skew 0.780 ns (limit 0.5) at chain 7's last     spread mend mended (8ae463c); the
             register                                             first pass again gave 16 of 16
slack        hold -0.057 ns on one endpoint (u_history1 bank      pending
             0, A_DIN[7]), fast corner
electrical   bank 3's A_CLK slew 0.484 ns (limit 0.476,           pending
             typical) and 0.402 ns (0.380, fast); bank 1's
             A_DOUT[45] 66.0 fF (limit 64)
===========  ===================================================  ==================================

Everything else passed: the bench (15 of 15, with the new phases of
``adapt`` and ``resets``), gate-level simulation (22 of 22, the stopped
``clk`` start among them), coverage, mutants, equivalence (6 of 6) and
the RTL check (7 of 7), structure, antennas, placement, grid, routing,
IR, LVS (10 of 10) and DRC (3 of 3) with the spare cells and the inset
rows. The main figures against release 1.0's record were as follows.

=======================  ==============  ===============
Figure                   signoff-14      Release 1.0
=======================  ==============  ===============
Setup slack              +0.126 ns       +0.205 ns
Hold slack               -0.057 ns       +0.024 ns
Power                    87.05 mW        83.68 mW
Cell area                1.825 mm2       1.778 mm2
Timed endpoints          55,466          55,448
Excepted endpoints       6,966           6,954
Wire length              7.11 m          7.01 m
=======================  ==============  ===============

The project's own checks after the verdict all passed: ``check-withdrawn``,
``check-fourstate``, ``check-fourstate-gates``, ``check-layout`` (nothing
past the outline now), ``check-scan``, ``clock-report``,
``check-mutant-proofs`` and ``record-checksums``. ``make signoff`` exited
2 on the command's verdict alone. ``clock-report`` read the clock on the
sign-off extraction as follows, far worse than release 1.0 (3.733 ns,
0.616 and 0.327 ns), with the first pass's root copies (section 2) on
its trunk::

  FIGURE slow clk latest register   4.135 ns  target  2.80  MISSED by 1.335
  FIGURE slow clk register spread   1.723 ns  target  0.30  MISSED by 1.423
  FIGURE fast clk register spread   1.121 ns  target  0.15  MISSED by 0.971

``record-checksums`` wrote the checksums of all 15 stage results. Only
those up to global routing are committed, since the changed clock mend
gives the ECO stages other results.

``--record`` wrote these figures into the run's own ``runs/signoff.csv``.
That file was not committed, because the layout fails and the flow has
changed since, so the record stays release 1.0's until a whole run
passes.

4. Not done
===========

- No whole ``make signoff`` of the mended flow (8ae463c and later) has
  run. The bank clock slew, the bank output load and the last hold
  endpoint are not mended.
- The clock targets of the specification (section 12.6) are missed by
  more than in any earlier run; the figures with the mended clock mend
  are not known.
- A repeat of a whole ``make signoff`` on a second machine was not run.
