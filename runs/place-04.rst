.. ============================================================================
.. place-04.rst : placement with per-unit slot decode and split products
.. ============================================================================

==================================================
Run place-04: per-unit slot decode, split products
==================================================

1. Change
=========

Commit 13d3ec3 gives each lane and the basis generator its own slot decode,
so that no flop drives operand selection across the south arm, and forms
each lane product as two registered partial products that the carry-save
accumulator adds. The weight and ``POWER`` registers now reset as the
interface states. The run is the placement step of ``make ci`` in a clean
clone on eight threads (36 minutes for the whole CI job).

2. Result
=========

The following table compares the run with the two before it.

==========================  ============  ============  ============
Figure                      place-02      place-03      place-04
==========================  ============  ============  ============
Setup WNS, slow (ns)        -3.594        -2.572        -1.490
Setup TNS, slow (ns)        -452.5        -171.5        -92.2
Violating endpoints         699           382           398
Hold WNS, fast (ns)         -0.268        -0.278        -0.274
Placed cell area (mm2)      1.547         1.539         1.545
Utilization over the L      50.42%        50.27%        50.38%
==========================  ============  ============  ============

The violating endpoints now fall into two kinds, given in the following
table.

==========================================  =========  ==========
Start to end                                Endpoints  Worst (ns)
==========================================  =========  ==========
``u_rls.u_accumulate`` window subtraction   54         -1.490
``u_basis`` operand selection               48         -0.314
``u_basis`` to lanes                        9          -0.197
``u_power_meter`` accumulator               8          -0.111
``test_mode`` to reset pins (recovery)      270        -0.584
==========================================  =========  ==========

The worst path forms the window sum ``P(s) - P(s - K)`` from the held old
word in one cycle::

    PATH -1.490 u_rls.u_accumulate.old_held[1]$_DFF_P_/Q -> u_rls.u_accumulate.window_low[30]$_DFF_P_/D

The ``test_mode`` paths exist only in the flow's own SDC, which leaves
``test_mode`` free with the reference input budget so that shift paths get
hold repair. Both sign-off modes hold ``test_mode`` by case analysis, so these
paths are not timed there. The flow SDC should give ``test_mode`` its static
nature instead of a 4.3 ns budget.

3. Next
=======

The window subtraction needs a pipeline stage, and the basis generator's
operand selection one level less. Neither changes what is seen at the ports.

4. Not run
==========

Timing repair, the clock tree, global and detailed routing were not run on
this database.
