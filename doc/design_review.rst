.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

=========================
Grodno-PIMC design review
=========================

1. Findings
===========

The plan was reviewed before any design work by three independent reads that
had only the requirements and the plan. Each read worked concrete cases
through it: ordinary operation, then limits, errors and mode changes, then
the budgets. The plan was revised for every finding. The following table
keeps each failing case, its severity, the fix that the specification now
holds, and the testbench run (``+test=NAME``) or flow run that covers it.

=====  ========  =====================================================  ===================================================  ==========================================
Id     Severity  Failing case                                           Fix                                                  Covered by
=====  ========  =====================================================  ===================================================  ==========================================
DR1    serious   Write registers in the memory region moved the          History write at e2, four prefetch reads at e3       ``delays`` (D = 0, 1, 5, 1023), bit-exact
                 history write to e2, the edge of a prefetch read.       to e6; the interface states the order.
                 With D = 5 the write of word 100 and the read of
                 word 96 met on bank 0 in 508 of 512 frames.
DR2    serious   Sums of regressor times residual, formed under older    Sums of regressor times desired signal (residual     ``converge`` (residual power bound) and
                 weights, asked for a correction again after each        plus own estimate); the solver solves the window     ``workload``, bit-exact to the model
                 update; with K = 12 the weight error grew about 5%      normal equations from its own last result.
                 per sub-window.
DR3    serious   Both uplinks used the downlink isolation delays, so     Each uplink has its own two downlink delays, four    ``pim`` (unequal band delays, PIM
                 with unequal receive chains the two references of       reads per history memory.                            leakage term, NCO)
                 one product were 20 samples apart.
DR4    serious   MACs were issued only at e2 to e11; with 15 slots an    Estimate window e12 to e11; weights change only      ``adapt`` (bit-exact across updates, ring
                 estimate spans the frame boundary and a weight          at a window boundary.                                weight write in traffic and one meeting
                 update there mixed two weight sets.                                                                          an update)
DR5    serious   A one-sided reset of the ring handshake replayed a      Each reset synchronized into the other domain        ``resets`` (each reset alone in
                 write, and a toggle handshake wrote address 0.          clears both halves; main takes a request only        mid-traffic and mid-transaction, access
                                                                         after seeing it low; 0xE0 during main reset.         in the first cycle after it ends)
DR6    serious   Nothing cleared the memories: unwritten history and     Fill counts zero early history reads; the first      ``switch`` on RTL; gate-level runs from
                 stale correlation sums reached the outputs.             access to each store set in a turn reads zero.       random and all-ones memory, 22 of 22 in
                                                                                                                              run ``release-1.0``
DR7    serious   The frame locked once, to ``rx1_dl_tvalid``.            Lock on the first ``tvalid`` of any enabled          ``framing`` (``rx1_dl`` absent, strobe
                                                                         input; relock after two moved frames.                move, phase and gap errors)
DR8    serious   Shifting a zero through a reset synchronizer's          In ``test_mode`` a mux after each synchronizer       ``make check-scan``: a marker shifts
                 second stage cleared the domain.                        passes the reset pin.                                through all eight chains in the stitched
                                                                                                                              netlist, and never arrives with
                                                                                                                              ``test_mode`` low
DR9    serious   The correlation store had no word width, and 16 sets    Products rounded to 21 bits, sub-windows of at       ``fullscale`` and model range checks; the
                 of 135 words exceeded 2,048.                            most 128 snapshots, K at most 12: 32-bit sums.       15-tap build is not made (section 6)
DR10   serious   Two face-to-face pairs in one arm left 60 um            Banks as strips flush with the die edges, pairs      first placed run, global-route overflow
                 channels for about 150 nets.                            facing across regions of at least 220 um.            and congestion map
DR11   minor     Squaring (-32768, 0) and rotating (32767, 32767)        Round and saturate after every product and           ``fullscale``
                 overflowed.                                             rotation.
DR12   minor     A delay change between prefetch and bypass select       Delays take effect at a frame boundary.              ``delays`` (delay change in traffic)
                 mixed old and new delays.
DR13   minor     The lane budget was below its own flops and             Lanes 14,000, total about 34,000; the first          first synthesis cell count by unit
                 multipliers, and the unit sum was wrong.                synthesis sets ``NUM_LANES``.
=====  ========  =====================================================  ===================================================  ==========================================

2. Second review
================

A second reading of the plan raised two cases on the register ring. Both held
for the plan as written, and both are settled in the specification and the
RTL. The following table gives each case, its outcome and the testbench run
that shows it.

=====  ===================================================  =================================================  ==========================================
Id     Case                                                 Outcome                                            Covered by
=====  ===================================================  =================================================  ==========================================
SR1    The ring has no backpressure, so an answer could     The ring holds one frame at a time, and the node   ``registers``: six frames for other nodes
       meet the bytes of a frame sent directly after the    drops every byte from the cycle after a taken      back to back are forwarded intact two ring
       request, and a second request during the crossing    request's last byte to the answer's last byte.     cycles later; a read followed at once by
       had nowhere to wait.                                 The answer is never corrupted and a second         frames for node 0x51 is answered
                                                            request is not executed.                           bit-exact; a second request during the
                                                                                                               crossing is not executed
SR2    A ring-only reset during a write's crossing could    The node's request bundle (command, address,       ``resets``: ``ring_rst_n`` swept in 1 ns
       clear the held address and data while the main       data) has no reset, so it holds its value through  steps over the 405 ns from the last request
       domain samples them, and store a torn value or       a ring reset. Only the handshake flops are reset.  byte to the answer; every write is done
       write another register.                              A write is done whole exactly when the main        whole or not at all, no other register
                                                            domain's synchronizer registered its request.      changes, the first frame after the reset
                                                                                                               is taken
=====  ===================================================  =================================================  ==========================================

Both runs were seen to fail on a scratch copy of the RTL with the matching
fault: a request bundle reset by ``ring_rst_n`` (``resets``) and a node that
takes bytes while busy (``registers``).

One weakness remains open. A master that breaks the one-frame rule, so that a
frame's tail arrives after the answer has ended, leaves the node counting frame
positions from the middle of that frame. The tail is then forwarded as a
fragment or, for suitable bytes, taken as a request. The rule in section 3.1 of
the interface document excludes this, and no run covers it.

