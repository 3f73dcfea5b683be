.. ============================================================================
.. verification.rst : testbench, coverage and mutant results
.. ============================================================================

=============================
Grodno-PIMC verification runs
=============================

1. Testbench on the RTL
=======================

The testbench has eleven runs, written from the specification against a
bit-exact sample-level model. The table gives the result of sign-off's bench,
coverage and mutant checks. The bench and mutant figures are from commit
d19996c, the coverage figure from commit 9ecf7e5 with the bench of 405b9c8
(``signoff run signoff/grodno_pimc.toml --only design,bench,coverage,mutants``).

===========  ==============================================================
Check        Result
===========  ==============================================================
design       PASS, 14 of 14 items
bench        PASS, 15 of 15 items; 11 runs, about 7 s of simulation time
coverage     PASS, 3 of 3 items (lines and branches at least 90%)
mutants      PASS, 27 of 30 over all modules, 19 of 20 in control logic
===========  ==============================================================

The figures printed by the runs are given in the following table.

==========================  =======  ============
Figure                      Value    Bound
==========================  =======  ============
``rx_latency_cycles``       3        at most 4
``ref_latency_cycles``      18       at most 25
``output_msps``             7.6805   at least 7.675
==========================  =======  ============

2. Findings
===========

The bench found one defect in the specification: the RLS sums were written
as ``cmul(u_i, conj(u_j))`` and ``cmul(u_i, conj(d))``, which are the normal
equations of ``conj(w)``. With them the ``converge`` run ended at a residual
power of 3,218,012 against its bound of 746, and the weights settled at
(511, +256) for a leakage of (512, -256). With the conjugate on ``u_i`` the
same run goes from 3,938,631 to 270. The specification, RTL and model were
changed together.

It also found that the weight and ``POWER`` registers kept their power-up
values through reset when the reset was low from time zero, which failed nine
runs from a random start. The clock gates of those registers are now open
during reset.

A probe for mutant 112 found that a ring reset and a request while ``clk`` is
stopped leave the crossing waiting for an acknowledge, so that the node drops
every frame until the next ring reset. The interface document now requires
``clk`` to run for register access. No run covers a stopped ``clk``.

3. Surviving mutants
====================

Four mutants survive. None changes an outcome that the specification fixes,
as far as the bench can reach, and each is listed here as a known weakness of
the bench. The reasons for 14, 18 and 112 come from reading the RTL; the
sign-off command's proofs for them ran out of time, so they are not proved.

====  ===================================================================  =====================================================
No.   Mutant                                                               Why no run sees it
====  ===================================================================  =====================================================
14    ``u_frame.lock_ready`` never reset                                   the first clock edge inside a reset writes its reset
                                                                           value, and before that edge it reaches no port
18    ``u_rls.u_solver.u_real_lane.first_used`` never reset                 as for 14
21    clock of the lane 2, tap 8 weight gate inverted                      changes only a ring read that samples on the edge
                                                                           where an update loads the weight, where the
                                                                           interface allows the old or the new weight
112   second stage of the ring-reset synchronizer in the main domain       differs only while ``clk`` is stopped, which the
      never reset                                                          interface now excludes for register access
====  ===================================================================  =====================================================

4. Own checks
=============

Each check that the project writes was seen to fail on a bad input, as the
following table shows.

=======================================  ============================================  =========================================
Check                                    Bad input                                     Failure seen
=======================================  ============================================  =========================================
``make check-floorplan``                 ``tests/cases/floorplan_bank_in_notch``       ``FAIL instance u_history2.u_mem_pair.
                                         (a bank moved into the notch)                 u_bank1.u_sram in the notch``, 4 faults
``scripts/check_withdrawn.py``           ``tests/cases/withdrawn_macro.v``             ``FAIL ... withdrawn macro``, exit 1 (run
                                                                                       again by every ``make ci``)
flow gates (floorplan and placement)     scratch SDC and databases                     unmatched SDC name, unconstrained
                                                                                       output, bank in the notch and rotated,
                                                                                       a bank supply pin on no net
``make check-fourstate``                 ``tests/cases/fourstate_no_reset.patch``      ``ring_out_valid = 1'bx`` after reset,
                                         (the node's ``answering`` loses its           exit 1
                                         reset)
``tests/scan/check_chains.tcl``          ``tests/cases/scan_skipped_flop.tcl``,        a flop on no chain; a domain change
                                         ``scan_no_lockup.tcl``,                       without a latch; a chain ending on a
                                         ``scan_ends_on_sync.tcl``                     synchronizer's first stage
scan shift simulation                    a skipped flop, no lockup latch,              marker one cycle short (twice); marker
                                         ``test_mode`` held low                        never arrives
``scripts/check_layout.py``              ``tests/cases/layout_shape_in_notch.py``      ``FAIL in the notch, layer 30/0``, exit 1
                                         (a Metal3 wire 10 um into the notch)
``scripts/clock_report.tcl``             ``tests/cases/clock_ring_clk_missing.sdc``      ``clock ring_clk is not defined``, exit 1
``scripts/check_lef.py``                 ``tests/cases/notch_abstract.lef``            obstruction in the notch, exit 1
=======================================  ============================================  =========================================

The scan checks ran on the tree's database of ``route-01``: eight chains of
1471 or 1472 flops, one lockup latch, and a marker through every chain after
exactly its length at ring-clock offsets of +5 and -5 ns. They passed again on
the final database and netlist of ``signoff-01`` (record of that run). The
four-state simulation passes on the RTL of d19996c: no output unknown in 2,409
samples after reset.

5. Gate level
=============

Gate-level simulation ran in run ``signoff-01`` (sign-off's gatesim check).
Every bench run passed on the synthesized and the final netlists, from three
random starts and from all ones (22 of 22).
