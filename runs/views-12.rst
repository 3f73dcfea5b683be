.. ============================================================================
.. views-12.rst : record of run views-12, timing models and supply netlist
.. ============================================================================

==========
views-12
==========

1. Run
======

Run ``views-12`` is ``make views`` at commit 98ddad8 on release-1.0's
database, the final variant (``eco2``) of run ``signoff-11``. It wrote the
hand-off views anew, with the timing models as a setup and a hold view
for each corner, and ran every view check, the two new ones among them.
``make views-lef-case views-checks-case`` ran on the same commit.

2. Timing models
================

``make model-compare`` on the views of release 1.0 gave hold optimistic by
up to 0.794 ns at the outputs and 0.788 ns at the inputs at the slow
corner, and input setup pessimistic by up to 0.918 ns. The paths of one
port of each group were read in a flat and a model session at the slow
corner. Three faults of ``write_timing_model`` account for the figures.

The input arcs hold the constraints' driving cell. The flat hold path of
``rx2_ul_tdata[28]`` has the ``sg13g2_buf_2`` into the port's 0.418 pF
wire, then the input buffer:

.. code-block:: text

   0.4181    1.0866    0.8469    0.8469 v rx2_ul_tdata[28] (in)
   0.0038    0.0719    0.3177    1.1646 v input10411/X (sg13g2_buf_1)
                                 2.3815   data required time
                                -1.1648   data arrival time

The model's hold arc for a falling edge is ``values("1.21675")``, which is
2.3815 less 1.1648: the driver's 0.847 ns are inside the arc, and the
model session adds its own driver (0.788 ns) again. Hold is optimistic and
setup pessimistic by about the driver's delay, most on the inputs with
long wires (``rx1_*``, ``rx2_*``).

Each clock-to-output arc is the latest path's. ``out2_ul_tdata[5]`` sits
behind a clock gate on an early branch of the tree. Its flat hold arrival
is 3.578 ns, while the model has one ``rising_edge`` arc, whose falling
value at 15 fF is 4.372 ns for both setup and hold.

The derates are left out. A two-flop netlist gave the same model, to the
last digit, with and without the constraints' four ``set_timing_derate``
lines. The old comparison timed both sides without derates, so it did not
show this. A chip session derates the model's delay arcs but not its
setup and hold arcs, so those arcs must carry the block's derates.

The clock arrival is not a cause. The model's arcs count from the clock
pin with no source latency, and ``at_mean_arrival``'s reference pins do
not reach the model, whose input delay is 0 at the clock pin on both
sides.

3. Fix
======

``flow/views_lib.tcl`` writes the model without driving cells.
``scripts/model_slack.tcl`` times flat and model with the views'
derates, for each data edge. ``scripts/model_fit.py`` moves each data
port's setup and hold arcs by the model's slack less flat slack, and makes
the hold view by moving each clock-to-output arc to its earliest path.
``make views`` then compares both views with flat timing and fails past
20 ps optimistic or 0.1 ns pessimistic. The following table gives the
largest difference, model less flat, over the data ports at each corner,
with the models of release 1.0 and of this run, both timed with the
derates.

=======  =====================  ==================  ==================
Corner   Check                  release-1.0 models  views-12 models
=======  =====================  ==================  ==================
slow     input setup            -0.766 ns           +0.000 ns
slow     input hold             +1.071 ns           +0.000 ns
slow     output setup           +0.004 ns           +0.004 ns
slow     output hold            +0.864 ns           +0.000 ns
typ      input setup            -0.428 ns           +0.000 ns
typ      input hold             +0.625 ns           +0.000 ns
typ      output setup           +0.004 ns           +0.004 ns
typ      output hold            +0.545 ns           +0.000 ns
fast     input setup            -0.229 ns           +0.000 ns
fast     input hold             +0.367 ns           +0.000 ns
fast     output setup           +0.005 ns           +0.005 ns
fast     output hold            +0.360 ns           +0.000 ns
=======  =====================  ==================  ==================

Each figure is the difference of largest size. The release models were
also optimistic for input setup on some ports, by up to 0.166 ns
(``ref2_dl_tdata[11]``) at the slow corner, and 1,320 port checks were
past the limits there. The input arcs and the output hold arcs are fitted
to this comparison, so
they agree with it by construction. The output setup arcs are
``write_timing_model``'s and agree within 5 ps.

4. Netlist with supplies
========================

``scripts/check_pg_netlist.py`` elaborates ``grodno_pimc_pg.v`` with
Icarus on the kit's cell and SRAM models, with each cell in a shell that
takes the abstract's supply pins and checks them against the rails:

.. code-block:: text

   ok .../grodno_pimc_pg.v: 802036 instances of 85 kit cells elaborate, every supply pin on its rail
   views-pg: done in 254 s

The instance count equals the LVS count of run ``release-1.0``. With the
supply pins as inouts, Icarus took 214 s for 40,000 fill cells and 60 s
for 20,000, so the shells take them as inputs (7 s for 40,000).

5. Not checked
==============

- the models with input drivers other than ``sg13g2_buf_2``: with a
  ``sg13g2_buf_8`` they were optimistic for hold by up to 0.121 ns at the
  slow corner (``rx2_ul_tdata[24]``, 212 port checks past the limits) and
  0.021 ns at the fast corner (4 past), and the typical corner was not run
- the model arcs of the scan, reset and mode pins, which are not compared
- the netlist with supplies in a simulation beyond 2 ns
