.. ============================================================================
.. rtl-14.rst : two RTL mends and the runs that catch them
.. ============================================================================

======================================================
Run rtl-14: two RTL mends and the runs that catch them
======================================================

1. A close one frame after an issue
===================================

The specification ends a solve's pending state with the issue of its update
in frame ``fc(s) + 254``. In ``gp_rls`` the state lasted until the update
took effect at ``fc(s) + 256``, and ``solve_now`` needed it clear, so a
sub-window that closed in ``fc(s) + 255`` started no solve. With ``N_dec``
17, S 5, K 2 the fourth close fell there and the canceller kept its older
weights 85 frames longer; with ``N_dec`` 255, S 1, K 1 every other close was
lost. Commit 94aacf0 clears the state at the issue. The close of that frame
is decided in the same cycle and still finds it set, and a turn that ends
at that snapshot drops the update, as before. The end of a turn at ``fa``,
which read the pending state, now reads an issued state of its own. The
reference model issued ahead of the frame's snapshot, and now takes the
snapshot first.

The run ``adapt`` ends with two phases that check the outputs bit-exact
against the model and ``RLS_STATUS``'s update count against the count
that the test works out from the rule:

- canceller 2 at ``N_dec`` 17, S 5, K 2, where sub-windows 4 and 7 close
  one frame after an issue (issues in frames 471, 726 and 981);
- canceller 0 at ``N_dec`` 127, S 1, K 1, where closes fall in the issue
  frames 318 and 699 and start no solve, and the turn ends at the snapshot
  of frame 1080, the next issue frame, and drops that update.

On the RTL and model of c5384b4 the first phase fails::

    ERROR at cycle 46926: frame 728 path 2: output 0xfe90010e, expected 0x00fc00a7 (1 models)
    RLS_STATUS read in frames 727 to 735 of the turn counts 8 updates, expected 9

Two copies of the mended ``gp_rls`` with the wrong order in the issue
frame fail the second phase, one where a close there starts a solve
(``frame 574 path 0: output 0xc8c80f2e, expected 0x0a1ef391``) and one
where the update is issued although the turn ends at that snapshot
(``counts 13 updates, expected 12``). The earlier bench passed both.

2. A ring request before ``clk`` has run
========================================

The ring half of ``gp_ring_cdc`` synchronized the ``rst_n`` pin into
``ring_clk``. With ``clk`` stopped since power-up and ``rst_n`` released, it
saw the main domain out of reset two ``ring_clk`` edges later, while the
main domain's own synchronizer had not released it. A request was then sent
to a main half that never answered, and the node dropped every later frame
until a ring reset. Commit 94aacf0 synchronizes the main domain's reset
(``main_rst_n``) instead, so the node answers 0xE0 until ``clk`` has
released the main reset. The main half's copy of ``ring_rst_n`` also comes
from the pin, but with ``ring_clk`` stopped the ring half holds its request
low, so no transfer can reach logic in reset there, and it was left as it
is. The crossing list names the new reset crossing from
``u_main_reset.stage2``.

The run ``resets`` now starts with ``clk`` stopped. After ``ring_rst_n``
and then ``rst_n`` rise with no ``clk`` edge, a read of ``ID`` and a write
of ``DELAY_ISO1`` must be answered 0xE0 and a frame for node 0x4F
forwarded; once ``clk`` runs, registers 0x00 to 0x17 and one weight of each
canceller must read their reset values. On c5384b4 it fails::

    read of ID with clk stopped answered 0 0x00, expected 0xE0
    write of DELAY_ISO1 with clk stopped answered 0 0x00, expected 0xE0
    frame to node 0x4f command 0x01 not forwarded

3. Function checks
==================

``signoff run --only lock,design,bench,coverage,mutants`` on commit
0eedca4 gave the following results.

==========  =======================================================
Check       Result
==========  =======================================================
lock        2 of 2
design      14 of 14
bench       15 of 15 items, every run ``BENCH PASS``
coverage    99.62% of lines, 99.28% of branches
mutants     27 of 30, 19 of 20 in control, the same four survivors
==========  =======================================================

``make check-mutant-proofs`` proved the four survivors again on the
mended RTL, ``ring_reset`` with its harness following the crossing's new
ports.

4. Not run
==========

Gate-level simulation of the new runs, on the synthesized and the final
netlist, needs the layout of the mended RTL and was not run. The
stimulus of ``resets`` pulses ``rst_n`` once while ``clk`` is stopped, so
that the models' asynchronous resets act from a random start. A
``clk`` stopped outside a main reset, which still stops the ring, is not
tested.
