.. ============================================================================
.. route-01.rst : first pass through the clock tree and routing
.. ============================================================================

=====================================================
Run route-01: first pass through the tree and routing
=====================================================

1. Change
=========

The run takes the placed database of ``place-05`` (commit 9ecf7e5, flow of
36541c2) through the clock tree, global and detailed routing on eight threads.
Before the tree, ``pre_cts.tcl`` moved the 51 cells that abutted the notch's
west edge and stitched the chains by placement (commit c7ebecb). The placed
database predates three later edits of the constraints and floorplan
scripts, which the stages after it were run with instead of a rebuild:

- ``set_load`` over signal ports only (the flow's SDC, read again after the
  tree, crashed OpenSTA on the supply ports);
- the scan input that feeds ring-domain flops timed against ``ring_clk``;
- the SRAM outputs held to 0.064 pF.

The 65 pins on the notch's edges lay off the manufacturing grid, and global
routing stopped on them (DRT-0416). ``flow/snap_pins.tcl`` moved them onto
their tracks in the tree's database by hand; a new floorplan does the same in
``pins.tcl``. The stage stamps were then renewed without running the stages
(``make cts ORFS=true``), so that routing started from that database.

2. Result
=========

The following table gives the figures of each stage. Setup and hold are
from the flow's own timing (its SDC, parasitics of the stage).

===========================  ===============  ===============  ===============
Figure                       Clock tree       Global route     Detailed route
===========================  ===============  ===============  ===============
Setup WNS, slow (ns)         -0.908           -0.752           not written
Violating endpoints          47               16
Hold WNS, fast (ns)          +0.030           +0.030
Hold buffers added           845              195
Overflow                                      0
Antenna violations                            291, then 0
Router DRC markers                                             1 (3 boxes) before
                                                               antenna repair
Cell area (mm2)                               1.761
===========================  ===============  ===============  ===============

The tree has 3,284 clock buffers. The clock report on the tree's database
(``scripts/clock_report.tcl``, placement parasitics) gives an insertion delay
at the registers of 3.33 to 3.91 ns at the slow corner (mean 3.66 ns) and a
spread of 0.59 ns; the banks sit at 3.61 to 3.94 ns. Both are large for an
8.68 ns period, and the spread lands on the worst paths: the RLS store's
source select to its adder (-0.52 ns at global route) launches 0.45 ns later
than it captures. The ring clock's tree spreads by 0.03 ns.

The worst path at the tree, ``scan_in[6]`` into the first ring-domain flop,
exists only in the flow's SDC, which times that port against ``clk``; the
mode SDC now times it against ``ring_clk``.

Global routing left no overflow (Metal2 49%, Metal3 48%, Metal4 21%,
Metal5 23% of the derated capacity). Detailed routing ran all 64 iterations
in 2 h 7 min: 26,917 markers after the first, 5,849 after the second, and 1
or 2 from the 17th on. The marker that stayed is a Metal2 short between the
pin of ``ref1_dl_tdata[23]`` and a cell's net at (976.7, 0.49) to
(976.9, 0.72) um::

    violation type: Short
        srcs: net:ref1_dl_tdata[23] net:_132513_
        bbox = (976.7000, 0.4850) - (976.9000, 0.7200) on Layer Metal2

The core fills the die, so the 0.72 um pins on the south edge reach into the
first row, and a cell under a pin can have its own Metal2 there. A strip of
placement blockage under the pin edges, or a core inset by one row, removes
the cause; neither is in the flow yet. The router's antenna check then found
22 violations, the flow inserted 56 diodes and routed again.

3. End of the run
=================

After the 56 diodes, detailed routing ran again through its 61st iteration,
again ending with 2 markers, and the router's antenna check then found 1
more violation. The flow added 1 diode and started a third detailed routing,
which was stopped at the end of this step. ORFS writes the routed database
only when the step ends, so no 5_route.odb, final database or GDS exists
from this run.

4. Not run or open
==================

- The final database, GDS, hand-off views and a whole sign-off run in both
  modes were not made. The figures above are the flow's own timing, not
  sign-off's.
- The setup paths nearest the limit at global route are the RLS store's
  source select into its adder (``source_choice`` to ``new_held``,
  ``new_word`` and ``new_low``, -0.52 ns with placement parasitics) and the
  lanes' issue select with pre-add (-0.31 ns), both hurt by the tree's
  spread.
- Utilization over the L after the tree is 54.17% (``check_floorplan.tcl`` on
  the tree's database), above the 52 +/- 2% band.
- The pin short (section 2) needs the pin edges kept clear of the first row.
- Detailed routing took 2 h 7 min, most of it in iterations with one or two
  markers, and each antenna round after it routed again through the same
  iterations. With the pin short removed, the markers would reach zero and
  the router would stop early; a lower end iteration bounds the rest.
