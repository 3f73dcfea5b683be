.. ============================================================================
.. verification.rst : testbench, coverage and mutant results
.. ============================================================================

=============================
Grodno-PIMC verification runs
=============================

1. Testbench on the RTL
=======================

The testbench has eleven runs, written from the specification against a
bit-exact sample-level model. The following table gives the result of
sign-off's checks on commit 00f35fb, whose RTL and testbench are those of
917c68d. Design, bench and mutants ran as ``signoff run
signoff/grodno_pimc.toml --only design,bench,mutants -j 3 --out
build/signoff_mut``, and coverage as ``--only coverage -j 3 --out
build/signoff_cov``.

===========  =====================================================================
Check        Result
===========  =====================================================================
design       PASS, 14 of 14 items
bench        PASS, 15 of 15 items; 11 runs, 134 s with the build
coverage     PASS, 3 of 3 items; lines 99.61% (1550 of 1556), branches 99.28% (827 of 833)
mutants      PASS, 27 of 30 over all modules (2 more proved equivalent, 1 set aside),
             19 of 20 in control logic (3 set aside); 716 s
===========  =====================================================================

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

Four mutants survive sign-off's mutants check: numbers 14, 18, 21 and 112.
No test that follows the specification can catch them, because each changes
the block only in a window that the specification leaves open or that no
port can see. Each is therefore proved equivalent in every behaviour that
the specification fixes, by a proof of the project's own (section 4). The
sign-off command still counts them as survivors, because its own proofs on
the whole block did not show them equivalent. The following table
gives each mutant, the window in which it differs, and the proof.

====  =====================================================  ==================================================  ===================
No.   Mutant                                                 Where it differs                                    Proof
====  =====================================================  ==================================================  ===================
14    ``u_frame.lock_ready`` never reset                     from a main reset until the first clock edge in     ``frame_reset``
                                                             it, while the input registers hold ``seen`` low
18    ``u_rls.u_solver.u_real_lane.first_used`` never        in the lane's pipeline for three clock edges        ``solver_reset``
      reset                                                  after a main reset, while the residual ring
                                                             loads nothing
21    clock of lane 2's slot 8 weight gate inverted          the weight of canceller 2, tap 3 loads half a       ``weight_gate``
                                                             cycle early; a ring read-back that samples on
                                                             that edge gets the new weight, which the
                                                             interface allows (interface, section 4.4)
112   second stage of the ring-reset synchronizer in         only if a ring reset and a request come while       ``ring_reset``
      the main domain never reset                            ``clk`` is stopped, which the interface excludes
                                                             (interface, section 3.3)
====  =====================================================  ==================================================  ===================

The mutants check of section 1 draws the same survivors as the runs before
it. Its notes name them, and ``mutants/mutants.csv`` in its out folder lists
46 mutants caught, 2 proved equivalent, 4 set aside and these 4 survivors.

4. Proofs of the survivors
==========================

Each proof runs as ``tests/formal/run.sh PROOF``, and mutant 21 is named to
it as ``tests/cases/mutant_weight_gate_clock.patch``. The script copies the
RTL, applies the patches from ``tests/cases/`` named on its command line to
the copy, and runs SymbiYosys
(``abc pdr``, several clocks) on a harness in ``tests/formal/``. The harness
feeds the original module and the mutant from the same inputs, and drives
them from the real RTL of the units in front of them (reset synchronizers,
register file, input registers, frame counter, weight control) where the
proof needs their behaviour. Every other input is free at every step. A
"never reset" mutant is made by ``tests/formal/lose_reset.tcl``, which ties
the register's asynchronous load inactive, so that it keeps its clocked
update and loses only its reset. The kit's clock gate is read as its
function (``tests/formal/clock_gate_cell.v``), a latch open while the clock
is low and an AND. The script exits with 0 only on a proof, with 1 on a
counterexample, and with 2 on an undecided proof, a time-out or an error.

The following table gives each proof as run on commit f7968a3.

================  ==============================================  ================================================  ============  ==========================================
Proof             Compared                                        Start and assumptions                             Result        Bad input and its failure
================  ==============================================  ================================================  ============  ==========================================
``frame_reset``   every output of ``gp_frame`` and of its         every flop free at power-up, ``rst_n`` low        PASS, 99 s    ``mutant_lock_ready_stuck.patch``,
                  mutant, behind the real reset synchronizer,     until the first clock edge                                      counterexample at step 7
                  ``gp_regs`` and eight ``gp_axis_in``
``solver_reset``  the solver's own lane result against the        every flop at zero, and the residual ring loads   PASS, 15 s    ``mutant_rls_lane_first_used_stuck.patch``,
                  mutant lane on the same inputs, whenever        nothing else from the lane, so equal loads                      counterexample at step 41
                  ``residual_turn`` is high                       keep the two solvers equal
``weight_gate``   lane 2's issued weight at every edge, its tap   every flop at zero, inputs from flops on          PASS, 173 s   ``mutant_weight_gate_late_slot.patch``
                  lines and other weights at all times, and the   ``clk``, and the readers of the weight reset                    on top of the mutant, counterexample
                  weight of canceller 2, tap 3 as read on         with the main domain                                            at step 6 (the late slot's weight)
                  ``clk`` (old or new), behind the real frame
                  counter and weight control
``ring_reset``    every output of ``gp_ring_cdc`` and of its      every flop at zero, and ``clk`` rising at least   PASS, 14 s    ``mutant_ring_take_unarmed.patch``,
                  mutant, behind both real reset synchronizers    once between two rising edges of ``ring_clk``                   counterexample at step 18
================  ==============================================  ================================================  ============  ==========================================

Three first versions did not stand. A miter of two whole solvers ran for
12 min, and one of two whole lanes with their multipliers for 11 min,
without a verdict, and both were stopped. The proofs above compare instead
the one signal through which the mutant reaches the rest of the unit. The
first ``ring_reset`` put no bound on the clocks and found that a ring reset
and a request while ``clk`` is stopped part the two (step 29), which is the
case that the interface now excludes.

The proofs cover the unit around each mutant, not the whole block. They
rest on two arguments that are not run. First, every other unit is the same
logic in the original and the mutant, so equal outputs of the unit keep the
whole block equal, since the block has no combinational loop (sign-off's
structure check in run ``signoff-07``). Second, the inputs left free cover
every behaviour of the units that drive them. Three proofs start from
zeros, as the sign-off command's own proofs do, and ``frame_reset`` starts
from any state.

5. Own checks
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
``scripts/clock_report.tcl``             ``tests/cases/clock_spef_without_``           ``3361 of 3361 clock nets are not
                                         ``clock_nets.spef`` (a SPEF header without    annotated``, exit 1
                                         any net), and a missing corner's SPEF         (``SPEF ... is missing``, exit 1)
``scripts/check_lef.py``                 ``tests/cases/notch_abstract.lef``            obstruction in the notch, exit 1
``make check-fourstate-gates``           ``tests/cases/fourstate_gates_no_reset.sed``  ``ring_out_valid = 1'bx`` after reset,
                                         (the answer flop's reset pin tied high in     exit 1
                                         a copy of the final netlist)
``tests/formal/run.sh``                  a mutant that changes an output, one for      a counterexample, exit 1 (section 4)
                                         each proof
=======================================  ============================================  =========================================

The scan checks ran on the tree's database of ``route-01``: eight chains of
1471 or 1472 flops, one lockup latch, and a marker through every chain after
exactly its length at ring-clock offsets of +5 and -5 ns. They passed again on
the final database and netlist of ``signoff-01`` (record of that run). The
four-state simulation passes on the RTL of f7968a3: no output unknown in
2,409 samples after reset.

6. Gate level
=============

Gate-level simulation ran in run ``signoff-01`` (sign-off's gatesim check).
Every bench run passed on the synthesized and the final netlists, from three
random starts and from all ones (22 of 22).

The four-state simulation also runs on the final netlist
(``make check-fourstate-gates``, one of the own checks of ``make signoff``),
with the kit's cell models and its SRAM's behavioural model. The netlist is
the final variant's ``6_final.v`` in the flow's results folder
(``FOURSTATE_NETLIST``). It was run with ``BUILD`` set to the flow folder of
run ``signoff-07``, on its ``eco2`` netlist, and passes on commit f7968a3. No
output was unknown in 2,409 samples over 2,000 ``clk`` and 347 ``ring_clk``
cycles after the release, and the run took 46 s with the compile. The same
run on a copy of the netlist with the answer flop's reset tied high fails,
as section 5 shows.

Two things differ from the run on the RTL. The kit's flop models switch Q
with no delay, and so do the clock tree's buffers, so a flop that sits
behind more buffers than its driver can take the driver's new value at the
same edge. A scratch test of one flop behind four buffers lost a bit in this
way. Every flop of the netlist copy is therefore wrapped with 0.1 ns from
clock to Q (``tests/fourstate/delayed_flops.v``), and a flop type without a
wrapper stops the check. An earlier run without the wrappers gave the same
verdict on this netlist. Also, ``scan_out`` is not judged on the netlist.
Each chain ends on its last flop, which may hold data without a reset, and
the port carries nothing in functional mode. On the RTL it is tied to zero
and judged.

7. Not run
==========

The proofs of section 4 run by hand and are part of neither ``make ci`` nor
``make signoff``. Sign-off's gatesim check was not run again for this
record, and no ``make signoff`` has run the new gate-level four-state check.
That check covers one netlist, from unknown flops with idle inputs, and no
random start. The sign-off command's mutants check will keep counting the
four mutants of section 3 as survivors.

