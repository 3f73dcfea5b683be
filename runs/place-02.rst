.. ============================================================================
.. place-02.rst : first placement of the full RTL
.. ============================================================================

=====================================
Run place-02: first full placement
=====================================

1. Setup
========

The full RTL was synthesized with the flow's settings (``ABC_AREA = 1``, ABC
buffers removed at the floorplan), scan flops were swapped in before the power
grid, and the block was placed on an L of 3303.36 um by 2199.96 um with the
banks where the specification's floorplan puts them. The run used eight
threads (``make place``). Synthesis took 6 min, the floorplan 2.5 min and
placement 21 min.

2. Size
=======

The first synthesis is far larger than the estimate of 31,000 cells. After
ABC buffer removal the netlist holds 78,700 logic cells, of which 10,993 are
flops and 138 are clock gates. The unit synthesis of the RTL owners gives the
split in the following table (Yosys with hierarchy kept, before scan).

======================  =======  ======
Unit                    Cells    Plan
======================  =======  ======
MAC lanes (4)           25,144   14,000
basis generator, NCOs   6,952    6,500
history, memory pairs   1,942    1,800
cancel stage, meters    7,874    2,500
capture, frame          875      800
snapshot, weight muxes  4,431
RLS engine, store       11,589   6,000
ring, registers         2,021    2,500
======================  =======  ======

The lanes need twelve 16 by 12 multipliers (about 810 cells each in this
library) and 4,700 flops, and the RLS engine two 16 by 16 multipliers and a
1,152-flop residual store, so the plan's figures cannot hold. ``NUM_LANES``
stays at 4. Three lanes would remove about 6,300 lane cells, still far from
31,000, and the lane table is built for four lanes only. At 52% utilization
over the L, the outline follows from the placed area:

    (1.547 mm2 x 1.08 + 1.201 mm2) / 0.52 = 5.52 mm2 of L = 0.5 W^2, so W = 3.30 mm.

The tree allowance of 8% is an estimate until the clock tree is built.

3. Timing
=========

Placed timing misses by far. The slow-corner report::

    Setup at the slow corner: WNS -3.594 ns, TNS -452.510 ns
    Hold at the fast corner: WNS -0.268 ns
    Startpoint: u_axis_in_ref2_dl.valid_q ... Endpoint: u_lane2.g_three.weight_difference[11]
       11.65   data arrival time      8.05   data required time      -3.59   slack (VIOLATED)

The 699 violating endpoints group by start and end unit as follows.

==================================  =========  ==========
Start to end                        Endpoints  Worst (ns)
==================================  =========  ==========
``u_regs`` to ``u_history1/2``      256        -1.455
``u_regs`` to ``u_basis``           242        -0.927
``u_regs`` to lanes                 74         -1.876
``u_rls`` to ``u_rls``              59         -0.482
``u_axis_in_ref2_dl`` to lanes      35         -3.594
``u_regs`` to ``u_desired``         18         -1.053
``u_regs`` to ``u_cancel1/2``       8          -0.186
``u_frame`` to ``u_frame``          7          -1.206
==================================  =========  ==========

The cause is control, not arithmetic: the register file's ``enable`` and
configuration outputs reach datapath register enables across the die through
logic, the lock decision on an input's ``tvalid`` reaches lane arithmetic
combinationally, the snapshot and weight multiplexers between the RLS engine
in the north arm and the lanes form a round trip in one cycle, and the frame
index increments 32 bits in one cycle. The fix is in the RTL: registered and
replicated control in each unit, the lock decision kept off the datapath, a
registered snapshot multiplexer and a split frame-index counter.

4. Routing and congestion
=========================

A trial global route of the placed database (four threads, 3 min 38 s) shows
no overflow::

    Metal2  364551  168895  46.33%  0 / 0 / 0
    Metal3  662043  301308  45.51%  0 / 0 / 0
    Total  3046726  846341  27.78%  0 / 0 / 0      wirelength 7901179 um

Placement runs without routability-driven mode, because the detailed placer
crashed (SIGFPE in ``dpl::Opendp::pointOffMacro``) in a routability-driven
trial, and the placer's own estimate counts the blocked notch and banks as
overflow.

5. Not run
==========

Clock tree, timing repair, detailed routing, DRC, LVS and IR analysis were not
run. Scan chains are stitched by ``execute_dft_plan`` without the placement
order, lockup latches or the rule on synchronizer stages.
