.. ============================================================================
.. specification.rst : Grodno-PIMC block specification
.. ============================================================================

==========================================
Grodno-PIMC cross-band PIM canceller
==========================================

1. Overview
===========

Grodno-PIMC removes transmitter leakage and passive intermodulation (PIM) from
the receive streams of a two-band FDD off-air repeater. It is one flat block,
``grodno_pimc``, on IHP SG13G2, clocked at 115.2 MHz (8.68 ns). The block is
not partitioned, so its flat timing is the timing of the whole block.

Each of the four paths (band 1 and band 2, downlink and uplink) has a receive
stream and a transmit reference. References are written to history memory and
read back at programmed delays. The delayed references feed one isolation
canceller per path. Through the basis generator, the two downlink references
also feed one PIM canceller per uplink. Four MAC lanes evaluate all six FIR
cancellers, and the cancel stage subtracts each path's estimate from its
receive stream. A sliding-window RLS engine adapts the weights of one
canceller at a time. A register-ring node gives the chip's control ring access
to the registers.

Every input delivers one sample per 15 cycles (7.68 Msps), so one sample
period is one frame of 15 clock cycles. The ports and registers are specified
in the interface document (Grodno-PIMC interface). This document gives the
arithmetic, the frame schedule, the memories, the clocking and the floorplan.

The main figures are given in the following table.

============================  ==================================
Item                          Value
============================  ==================================
Main clock ``clk``            115.2 MHz, 8.68 ns
Ring clock ``ring_clk``       20 MHz, asynchronous
Sample rate                   7.68 Msps on every stream
Paths                         4 (band 1 and 2, downlink and uplink)
Cancellers                    6 (4 isolation, 2 PIM)
MAC lanes (``NUM_LANES``)     4
Isolation taps                12 per path
PIM taps                      6 per uplink (3 third-order, 3 fifth-order)
Programmed delay              0 to 1,023 samples
Receive latency               3 cycles (bound 4)
Reference latency             15 (D + 1) + 3 cycles (bound 15 D + 25)
Memories                      8 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
============================  ==================================

2. Paths and indices
====================

The paths are numbered as in the following table. The number is used for the
registers, the lanes and the cancellers.

====  ===============  ==================  ====================  ===================
Path  Name             Receive input       Reference input       Output
====  ===============  ==================  ====================  ===================
0     band-1 downlink  ``rx1_dl``          ``ref1_dl``           ``out1_dl``
1     band-1 uplink    ``rx1_ul``          ``ref1_ul``           ``out1_ul``
2     band-2 downlink  ``rx2_dl``          ``ref2_dl``           ``out2_dl``
3     band-2 uplink    ``rx2_ul``          ``ref2_ul``           ``out2_ul``
====  ===============  ==================  ====================  ===================

The cancellers are numbered as follows.

=========  =====================  =====  ====================================
Canceller  Kind                   Taps   Subtracted from
=========  =====================  =====  ====================================
0 to 3     isolation of path c    12     path c
4          PIM of band-1 uplink   6      path 1
5          PIM of band-2 uplink   6      path 3
=========  =====================  =====  ====================================

Samples are complex, 16-bit two's complement, with I in bits 15:0 and Q in
bits 31:16 of every 32-bit word. Weights are complex, 12-bit two's complement
per component, with I in bits 11:0 and Q in bits 23:12 of a 24-bit weight word
inside the block (the ring register layout is given in the interface document).

3. Frame timing
===============

3.1 Lock
--------

All inputs present ``tvalid`` in the same cycle of the frame (slot 0),
because the chip's channelizers share one sample strobe. The frame counter
runs only while the block is enabled (``CONTROL.enable``). When enabled and
not locked, the first cycle in which ``tvalid`` is high on any enabled input
becomes slot 0 of frame 0, and the samples of that cycle are accepted. From
then on the slot counts 0 to 14 and the frame index counts up by one at every
slot 0. The frame index is 32 bits wide and wraps.

In a locked frame, an enabled input delivers its sample when ``tvalid`` is
high in slot 0. A ``tvalid`` in any other slot sets the input's phase-error
bit, and the sample is dropped. An enabled input that has no ``tvalid`` in
slot 0 of a frame sets its gap bit at the end of the frame.

3.2 Relock
----------

A frame is a moved frame with slot ``s`` (1 to 14) when at least one enabled
input has ``tvalid`` in it, no enabled input has ``tvalid`` in slot 0, and
every such ``tvalid`` is in slot ``s``. When frame F is a moved frame with
slot ``s``, and in frame F+1 the first ``tvalid`` of an enabled input is again
in slot ``s``, that cycle becomes slot 0 of a new frame 0 and its samples are
accepted. Frame F sets its phase-error and gap bits as usual. Frame F+1 is
abandoned and sets no bits. ``STATUS.relock`` is set.

A relock, a lock after enable, and the clearing of ``CONTROL.enable`` all
flush the block: the history fill counts, tap lines, basis pipeline and NCO
phases restart from zero, the estimates are zero, and the RLS engine ends its
turn (section 8.4). Weights, registers and sticky bits are kept.

3.3 Frame schedule
------------------

Latency is counted from the cycle in which an input's ``tvalid`` is high to
the cycle in which the corresponding output ``tvalid`` is high, so each
register on the path adds one cycle. Edge e\ *n* is the clock edge at the end
of slot *n* of a frame (e0 captures the inputs). The schedule below holds at
every delay.

=================  ================================================  =========================================
Edge               History and basis                                 MAC lanes
=================  ================================================  =========================================
e0                 inputs captured                                   older taps of the next estimate
e1                 write registers loaded; delayed samples for       tap lines shift
                   frame j registered (prefetch or bypass)
e2                 history write of x[j]                             older taps
e3 to e6           four prefetch reads for frame j+1                 older taps
e4 to e8           read registers, then bank select                  older taps
e2 to e8           basis generator, both uplinks, one cycle apart    older taps
e9 to e11                                                            newest taps issued
e12 to e14                                                           multiply and accumulate; the next window
                                                                     opens at e12
e15 (next e0)                                                        estimate registered, used at next e1
=================  ================================================  =========================================

Each estimate's window is the 15 issue slots from e12 of one frame to e11 of
the next, so every slot of every lane is used. Weights change only at a
window boundary. The receive path has three registers: the input register,
the subtract register and the round and saturate register, which drives the
port. The receive latency is therefore 3 cycles, and the output ``tvalid`` of
frame f is high in slot 3 of frame f.

3.4 Latency budget
------------------

The following table derives both latencies.

===================================  ====================  ==================
Step                                 Receive               Reference
===================================  ====================  ==================
Input register                       1                     1
Frames until the sample is a tap     0                     15 D + 14
Estimate registered                  (ready at e0)         (included above)
Subtract register                    1                     1
Round and saturate register          1                     1
Total                                3                     15 D + 18
Bound                                4                     15 D + 25
Margin                               1                     7
===================================  ====================  ==================

A reference sample x[n] of frame n is tap 0 of the estimate of frame
n + D + 1, so it reaches the output 15 (D + 1) + 3 cycles after its port.

4. Arithmetic
=============

4.1 Notation
------------

All values are integers. ``a >>> s`` is an arithmetic shift right, which
rounds toward minus infinity. The rounding and saturating operators are:

* ``rnd(v, s) = (v + 2^(s-1)) >>> s`` (round half up),
* ``sat16(v)`` limits v to -32768 to 32767,
* ``cmul(a, b)`` is the exact complex product
  ``(aI bI - aQ bQ) + j (aI bQ + aQ bI)``,
* ``conj(a) = aI - j aQ``.

Every operator below applies ``rnd`` and ``sat16`` to the I and Q components
separately.

4.2 Delayed references
----------------------

Let ``x_p[n]`` be the reference sample of path p in frame n after the last
lock, taken as zero where the reference input is disabled or delivered no
sample in slot 0, and for n < 0. The history memories keep the last 1,024
samples of each reference. With delay register value D (0 to 1,023), the
tap-line entry of frame n is ``xd_p[n] = x_p[n - D]``, where D is the value
held at slot 0 of frame n - 1 (frame 0 uses the value held at the lock). A
read for which n - D < 0 returns zero, which the fill count of the reference
decides. For D = 0 the sample is taken from the input register.

4.3 Isolation canceller
-----------------------

The isolation canceller of path p has the regressor
``u_k[f] = xd_p[f - 1 - k]`` for tap k = 0 to 11, so that with a constant
delay D, ``u_k[f] = x_p[f - 1 - D - k]``. Its accumulator for frame f is

    ``A_p[f] = sum over k of cmul(w_k, u_k[f])``

exactly, with the weights w_k in effect for frame f (section 8.5).

4.4 Basis generator
-------------------

Each uplink (PIM canceller 4 on path 1 and 5 on path 3) reads both downlink
references at its own two delays (``DELAY_PIM`` registers), giving
``a1[n] = x_0[n - D1]`` and ``a2[n] = x_2[n - D2]`` with the rules of 4.2.
``PIM_SELECT`` chooses which one is squared: with the bit clear ``xb = a1``
and ``xo = a2``, with it set ``xb = a2`` and ``xo = a1``. For each frame n:

================  =========================================================
Step              Value (each component rounded by ``rnd(., 15)`` then ``sat16``)
================  =========================================================
square            ``sq = (xbI^2 - xbQ^2) + j (2 xbI xbQ)``
magnitude         ``m2 = xbI^2 + xbQ^2`` (real)
third order       ``p3 = cmul(sq, conj(xo))``
fifth order       ``p5 = (p3I m2) + j (p3Q m2)``
rotation          ``b3 = cmul(p3, c + j s)``, ``b5 = cmul(p5, c + j s)``
================  =========================================================

Each line uses the rounded and saturated results of the lines above it. The
NCO of the uplink has a 24-bit phase, ``phi[0] = 0`` at the lock and
``phi[n] = (phi[n-1] + F) mod 2^24``, where F is the ``NCO_FREQUENCY``
register value held at slot 0 of frame n - 1. With ``i = phi[n] >>> 14`` (10
bits), ``c = COS_TABLE[i]`` and ``s = SIN_TABLE[i]``, where

    ``SIN_TABLE[i] = round(32767 sin(2 pi i / 1024))``,
    ``COS_TABLE[i] = round(32767 cos(2 pi i / 1024))``.

Squaring (-32768, 0) gives +32768 before saturation, and rotating
(32767, 32767) by 45 degrees gives 46340, so the saturation matters.

4.5 PIM canceller
-----------------

The PIM canceller of an uplink has six taps, with the regressor

    ``u[f] = (b3[f-1], b3[f-2], b3[f-3], b5[f-1], b5[f-2], b5[f-3])``

(zero for negative indices), and the accumulator
``A[f] = sum over k of cmul(w_k, u_k[f])``. A reference sample of frame n
therefore reaches the output of frame n + D + 1, as for an isolation tap.

4.6 Cancel stage
----------------

For path p with receive sample ``r[f]`` in frame f, the estimate is
``E_p[f] = A_p[f]`` for the downlinks and ``E_p[f] = A_p[f] + A_pim[f]`` for
the uplinks. The output is

    ``y[f] = sat16(rnd((r[f] << 11) - E_p[f], 11))``

per component. Weights are thus in units of 2^-11. An output is produced for
every accepted receive sample and for no other frame. Its ``tvalid`` is high
in slot 3 of the frame.

4.7 Residual power
------------------

Each path has a power meter. It sums ``yI^2 + yQ^2`` over blocks of 1,024
consecutive outputs of the path, counted from the last lock or relock, and at
the end of each block loads ``sum >>> 10`` into its ``POWER`` register. A lock
or relock discards the block in progress. The register holds the last complete
block, and is zero after reset.

5. Widths and ranges
====================

The following table gives the widths that hold every value of section 4
without overflow.

========================================  =============  ===================================
Value                                     Bits           Bound
========================================  =============  ===================================
sample, weight components                 16, 12         two's complement
one tap product component                 29             2^27 + 2^27
isolation accumulator (12 taps)           33             12 x 2^28
uplink estimate (18 taps)                 34             18 x 2^28
subtract register ``(r << 11) - E``       35
RLS product before rounding               33             2 x 2^30
RLS product after ``rnd(., 12)``          21
sub-window sum (at most 128 snapshots)    28
window sum (at most 12 sub-windows)       32             1,536 x 2^20 = 1.6 x 10^9
solver residual                           56             see 8.3
========================================  =============  ===================================

6. MAC lanes
============

A lane performs one complex multiply-accumulate per cycle, 16-bit data by
12-bit weight, so four lanes give 60 MACs per frame. Lane p (p = 0 to 3)
runs the 12 isolation taps of path p and three PIM taps. Lanes 0 and 1 carry
PIM canceller 4 (taps 0 to 2 in lane 0, taps 3 to 5 in lane 1), and lanes 2
and 3 carry PIM canceller 5 likewise. A lane therefore keeps two accumulators:
its isolation canceller's and its share of a PIM canceller's. The accumulator
loop closes in one cycle, so it is kept in carry-save form and resolved after
the last slot.

The lane table fixes four lanes. ``NUM_LANES`` is a constant of the
package, the top level instantiates the four lanes by name, and the
schedule functions map (lane, slot) to (canceller, tap) only for the layout
above. Another lane count needs a new table and new lane instances. The
isolation tap count, floor((15 NUM_LANES - 12) / 4), is 12 in the 60 slots
of four lanes. Section 11.3 gives the reasons for four lanes.

7. Memories
===========

7.1 Macros
----------

The 1024x64 single-port macro has been withdrawn, so each memory of the
frozen architecture is built from two ``RM_IHPSG13_1P_512x64_c2_bm_bist``
banks, each behind ``gp_sram_512x64``. BIST inputs are tied inactive, the bit
mask is all ones and ``A_DLY`` is tied high. Memory contents are never
assumed after power-up, reset or scan. Clock-to-output is 6.4 to 6.6 ns at
the slow corner, so every read is registered at the macro's pins, and the bank
select is in the next cycle.

===================  ======================  ==========================================  =================================
Memory               Banks                   Contents                                    Accesses per frame
===================  ======================  ==========================================  =================================
history band 1       2, by address bit 9     words {``ref1_ul``, ``ref1_dl``}, 1,024     one write, four prefetch reads
history band 2       2, by address bit 9     words {``ref2_ul``, ``ref2_dl``}, 1,024     one write, four prefetch reads
correlation store    4 independent banks     sub-window and window sums                  RLS engine only
===================  ======================  ==========================================  =================================

7.2 History
-----------

Word address n mod 1,024 holds the two references of frame n, the uplink's in
bits 63:32 and the downlink's in bits 31:0. The write is at e2, and the four
prefetch reads for frame j+1 are at e3 to e6, so a write and a read never
meet on one bank in one cycle. The reads of the band-1 memory are, in order:
isolation path 0, isolation path 1, PIM canceller 4 (band-1 delay), PIM
canceller 5 (band-1 delay). The band-2 memory serves paths 2 and 3 and the
band-2 delays of the two PIM cancellers. A fill count per memory counts writes
since the lock and decides which reads return zero.

7.3 Correlation store
---------------------

Each entry is one 64-bit word, with the I sum in bits 31:0 and the Q sum in
bits 63:32. One set holds the upper triangle of ``R`` (N (N + 1) / 2 words)
and the vector ``b`` (N words) of one canceller: 90 words at 12 taps. The
store keeps running sums: set ``s mod (K + 1)`` holds the sum ``P(s)`` of
sub-windows 0 to s of the turn, and the window sums are ``P(s) - P(s - K)``.
The difference is exact modulo 2^32, because the true window sums fit 32 bits
(section 5). Each set is spread over banks 0 to 2, with an offset that puts
``P(s)``, ``P(s - 1)`` and ``P(s - K)`` of any word in different banks, so
the reads of one read-modify-write never meet on a bank. Bank 3 holds the
window of the solve in progress. At K = 12 the sets use 13 x 30 = 390 words
of each of banks 0 to 2.

The first access to each set in a turn reads as zero, so stale or random
contents never reach a result. This is the clear that the engine makes at the
start of every turn, after reset, at enable and at every change of canceller.

8. RLS engine
=============

8.1 Turns
---------

The engine adapts one canceller at a time, in turn over the cancellers whose
``ADAPT_ENABLE`` bit is set. It is idle while the block is not locked or no bit
is set. An idle engine starts a turn at the first frame f0 with f0 mod 16 = 0
at which a bit is set. The canceller of the turn is the first enabled one
after the canceller of the previous turn, in cyclic order 0 to 5 (after a
flush the search starts at canceller 0). At f0 the engine latches
``RLS_CONFIG`` (decimation ``N_dec``, snapshots per sub-window S, sub-windows
K, update limit ``N_u``), loads the canceller's weights as its starting point
``w_e``, and clears the store during frames f0 to f0 + 63.

8.2 Snapshots and sums
----------------------

Snapshot i (i = 0, 1, 2, ...) of a turn is taken at frame
``f0 + 64 + i N_dec``. It holds the canceller's regressor u of that frame
(section 4) and its desired signal, which is the path's residual plus the
canceller's own estimate:

    ``d[f] = sat16(rnd((r[f] << 11) - E_p[f] + A_c[f], 11))``

where r[f] is zero if the path's receive input delivered no sample in frame f.
For a downlink, d equals r. Because d does not depend on the weights, the sums
stay valid across updates. Snapshot i belongs to sub-window ``s = floor(i / S)``.
Each sub-window accumulates, for ``0 <= i <= j < N``,

    ``R_ij += rnd(cmul(conj(u_i), u_j), 12)`` and ``b_i += rnd(cmul(conj(u_i), d), 12)``

per component. ``R_ji`` is ``conj(R_ij)``. Because the estimate is
``sum of w_k u_k`` without a conjugate, these are the normal equations whose
solution is w itself. The conjugate on the other factor would give
``conj(w)``, which cancels only real leakage. Sub-window s closes with its last
snapshot, at frame ``fc(s) = f0 + 64 + ((s + 1) S - 1) N_dec``. At the close
the window sums take the new sub-window, and from s = K on they also lose
sub-window s - K, so the window holds the last K sub-windows.

8.3 Solver
----------

When sub-window s closes with s + 1 >= K, and no solve is pending, a solve
starts on the window sums. Otherwise the close only updates the sums. The
solver is dichotomous coordinate descent on ``R w = 2^11 b``, started from
``w_e``:

1. ``r_i = (b_i << 11) - sum over j of cmul(R_ij, w_j)`` for every i.
2. For e = 11 down to 0, passes are made over the coordinates in the order
   (tap 0 I, tap 0 Q, tap 1 I, ...). A pass that makes no update ends the
   step e.
3. For the I part of tap n, when ``2 |Re r_n| > (R_nn << e)``: with
   ``delta = +2^e`` if ``Re r_n > 0`` and ``-2^e`` otherwise, if
   ``w_nI + delta`` lies in -2,048 to 2,047, then ``w_nI += delta`` and
   ``r_i -= delta R_in`` for every i. For the Q part, when
   ``2 |Im r_n| > (R_nn << e)``, with delta from the sign of ``Im r_n``, if
   ``w_nQ + delta`` is in range, then ``w_nQ += delta``,
   ``Re r_i += delta Im R_in`` and ``Im r_i -= delta Re R_in``.
4. The solve stops after its ``N_u``-th update, or when step e = 0 ends.

With the bounds of section 5, ``|r| <= 2^42 + 24 x 2^42 < 2^47``, so 48 bits
hold the residual.
The result replaces ``w_e`` and all taps of the canceller for the outputs of
frames ``fc(s) + 256`` onward. The update is issued to the lanes in frame
``fc(s) + 254``, and the solve is pending until that issue. In that frame the
snapshot comes first, so a close there finds the solve still pending and
starts none, and a turn that ends at that snapshot drops the update. A flush
in that frame may drop the update or let it stand. A close in frame
``fc(s) + 255`` starts a solve.

8.4 End of a turn
-----------------

After an update has taken effect at frame ``fa = fc(s) + 256``, the turn ends
if another canceller's bit is set, which drops a solve started by a close in
frame ``fc(s) + 255``, and the next turn starts at the first frame at or after
fa with frame mod 16 = 0. With only the canceller's own bit set, the turn goes
on, so the window slides and every later close at which no solve is pending
starts a solve. A turn also ends at any snapshot frame at which the
canceller's own bit is clear, and a solve still pending then is dropped. An
update issued before that frame stands. The engine is idle from that snapshot
frame, so the next turn can start in it. A flush (section 3.2) ends the turn
at once and drops a pending solve in the same way.

8.5 Weight updates
------------------

While the block is locked, weights change only at a window boundary. An RLS
update replaces all taps of its canceller at once. A ring write replaces one
tap at the next window boundary after it reaches the main domain (at once
while the block is not locked). When both meet at one boundary on one
canceller, the RLS update wins. A ring write to the weights of a canceller
under adaptation is therefore overwritten at its next update, and the solver
keeps starting from ``w_e``.

8.6 Store timing
----------------

Each snapshot is a read-modify-write of 90 words (12 taps), and a close that
starts a solve also writes the window into bank 3 in the same pass. ``N_dec`` is at
least 16 frames (240 cycles), so the snapshots use at most a fifth of the
store's bandwidth, and a solve with ``N_u`` up to 64 finishes well inside the
254 frames before its issue.

9. Register ring
================

The ring is 8 bits wide on ``ring_clk`` (20 MHz, asynchronous to ``clk``). The
node forwards frames that are not addressed to it and executes register reads
and writes that are. Requests and responses cross as held bundles with a
synchronized request and acknowledge handshake. Each domain's reset is also
synchronized into the other domain, so that either reset clears both halves of
the handshake. The ring half takes the main reset from the main domain's own
synchronizer, so it sees the main domain in reset until ``clk`` has released
it. The main domain takes a new request only after it has seen the
request line low since its reset. While the main domain is in reset, the node
answers register requests with an error status. The frame format and the
outcomes are in the interface document.

10. Clocks, resets and modes
============================

The following table lists the clocks.

=========  ============  ================================  ========
Clock      Port          Functional                        Shift
=========  ============  ================================  ========
main       ``clk``       8.68 ns, uncertainty 0.26 setup    40 ns
ring       ``ring_clk``  50 ns, uncertainty 1.5 setup       40 ns
=========  ============  ================================  ========

Hold uncertainty is 0.05 ns on both. The two clocks are asynchronous in
functional mode. Crossing paths are bounded by set_max_delay of 8 ns, with no
clock groups. The modes are ``func`` and ``shift``. In shift mode both clocks
run at 25 MHz from the tester.

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain, each
through its own reset synchronizer (``gp_reset_sync``), asserted
asynchronously and released on the second clock edge. In ``test_mode`` a mux
after each synchronizer passes the reset pin directly, so that shifting
through the synchronizer flops never resets the domain. Clock gates
(``sg13g2_slgcp_1`` behind ``gp_clock_gate``) gate the tap lines, weights,
prefetch registers, basis pipeline and RLS engine. Their test enable is
``scan_en``, so every gate is open in shift mode.

Every flop is a scan flop. There are eight chains, balanced within a few
flops. A chain that passes from main-domain flops to ring-domain flops does so
once, through a lockup latch. No chain ends on a synchronizer's first stage.
The chains are stitched by placement before the clock tree. The ring-domain
flops end one chain, so that chain's scan output is timed against
``ring_clk`` in shift mode.

11. Units
=========

11.1 Size by unit
-----------------

The following table gives each unit's planned size and its count at the
first synthesis and at RTL freeze. Both counts come from run ``units-01``,
a synthesis with the flow's settings that keeps every module, on the RTL of
commit 3053eb3 (the RTL of the first synthesis, run ``place-02``) and of
commit 9ecf7e5 (freeze). Cells are logic cells before scan, with buffers and
tie cells left out.

==========================  ====================================================  =======  ==========  ========
Unit                        Modules                                               Plan     First       Freeze
==========================  ====================================================  =======  ==========  ========
input capture               ``gp_axis_in`` (x8)                                   600      624         896
frame timing                ``gp_frame``                                          200      342         431
history                     ``gp_history`` (x2)                                   900      2,278       2,344
memory pair                 ``gp_mem_pair`` (x2)                                  900      858         858
basis generator             ``gp_basis``, ``gp_nco`` (x2)                         6,500    11,881      12,075
MAC lanes                   ``gp_mac_lane`` (x4)                                  14,000   34,392      35,289
cancel stage                ``gp_cancel`` (x4), ``gp_pim_sum`` (x2),              2,500    9,346       9,273
                            ``gp_power_meter``
RLS engine                  ``gp_rls`` and its parts, ``gp_corr_store``,          6,000    15,369      15,650
                            ``gp_cancel`` for the desired signal
snapshot, weight access     ``gp_snapshot``, ``gp_weight_control``                none     6,550       8,173
ring node                   ``gp_ring_node``, ``gp_ring_cdc``, ``gp_regs``        2,500    2,581       2,558
wrappers, top level         ``gp_sram_512x64``, ``gp_clock_gate``, ``gp_sync``,   100      224         222
                            ``gp_reset_sync``, ``grodno_pimc``
Sum                                                                               34,200   84,445      87,769
==========================  ====================================================  =======  ==========  ========

The flow's own synthesis flattens the design and optimizes across the
units, so it counts 6 to 7% fewer cells than the sum above. Its figures,
which the outline rests on, are given in the following table.

==============================  ======================  ======================
Figure                          First synthesis         Freeze
==============================  ======================  ======================
Logic cells                     78,700 (``place-02``)   82,426 (``signoff-07``)
Flops                           10,993 (``place-02``)   11,774 (``signoff-07``)
Clock gates                     138 (``place-02``)      138 (``signoff-07``)
Over the estimate of 31,000     2.5 times               2.7 times
==============================  ======================  ======================

11.2 Where the cells go
-----------------------

The estimate does not hold in this library. The library has no full-adder
or half-adder cell, so every adder bit is built from XOR, XNOR and AND-OR
gates. One 16 by 12 multiplier takes about 810 cells (run ``place-02``), the
lanes hold twelve of them, and the RLS engine has two 16 by 16 multipliers.
The basis generator and its NCOs take 12,075 cells at freeze for their
products and rotations.

The registers are the other main cause, with 11,774 flops at freeze. The
following table gives their largest groups (flat synthesis of run
``signoff-07``).

==============================================  =======
Group                                           Flops
==============================================  =======
isolation tap lines (4 x 12 taps x 32 bits)     1,536
PIM tap lines                                   256
lane weights (4 x 15 slots x 24 bits)           1,440
lane accumulators, carry-save                   780
RLS solver residual store                       1,056
RLS solver weights                              264
residual power meters                           390
all flops                                       11,774
==============================================  =======

The four power meters square and sum every output, and take 2,160 logic
cells at freeze, where the plan gave the whole cancel stage 2,500. The
snapshot and weight-access multiplexers, which pick any tap and weight of
any canceller for the RLS engine and for ring read-back, take 8,173 cells
with 66 flops, and the plan had no row for them.

11.3 Lane count
---------------

``NUM_LANES`` is 4, as planned. Three to five lanes were acceptable after a
trial synthesis, but no lane count brings the block near the estimate. A
lane took 8,598 cells at the first synthesis (run ``units-01``), or 6,286
by the unit count of run ``place-02``. Three lanes would therefore leave
between 70,100 and 72,400 of the 78,700 cells of the flat count, still 2.3
times the estimate, and would cut each isolation canceller from 12 to 8
taps (floor((15 x 3 - 12) / 4) = 8). Four lanes stay, and the outline was
fixed on the four-lane netlist at RTL freeze (RTL freeze and outline,
section 2).

12. Floorplan
=============

12.1 Outline
------------

The outline is a 3:2 rectangle with its north-east quarter removed for the
band-2 channelizer. The notch is covered by placement and routing blockages
on every layer, and nothing of the block is drawn there. The kit's cells draw
NWell 0.24 um past their sides and Activ, pSD and the Metal1 rail up to
0.22 um past their top and bottom, and the straps' via stacks on an edge
rail reach 0.63 um past it on TopMetal1. The rows therefore stand one site
(0.48 um) in from the west and east edges and one row (3.78 um) in from the
south and north edges, cells keep one site from the notch's west-facing
edge, and the row under its south-facing edge is left out. The notch's
corner stays on the site and row grid, and no shape of the GDS lies past
the outline. In the final database the die area is the L itself.

The utilization of 52% over the L counts the macros and the cells after scan,
the clock tree and hold repair. RTL freeze fixed the outline from the frozen
netlist's figures in run ``route-01`` (1.752 mm2 of cells and 1.201 mm2 of
banks), which the following table gives.

============================  ======================
Figure                        Value
============================  ======================
Rectangle                     3369.60 x 2245.32 um
Notch                         1684.80 x 1122.66 um
L                             5.674 mm2
Utilization over the L        52.0%
============================  ======================

12.2 Macros
-----------

Banks are placed without rotation (R0, or MX to face up), as strips flush with
the die edges. The two banks that face each other across a logic region have
their pins on the edges that face it. Every region is at least 220 um tall
and opens sideways into the core, so no pin edge faces a narrow channel. The
west column holds three pairs of 2 x 191.34 um banks and three regions, so a
height of 2.245 mm leaves regions of (2,245 - 6 x 191.34) / 3 = 366 um.

============================  ======================================================  ==========================================
Object                        Place                                                   Reason
============================  ======================================================  ==========================================
west column, x 0 to 784 um    six banks from south to north: history band 1, then     the west edge keeps frontage in each
                              correlation-store banks 0 and 1, then banks 2 and 3,    region for band-1 receive and test pins
                              each pair face to face across a region
history band 2 pair           east end of the south arm: one bank at the south-east   reference writes from the south edge,
                              corner (pins up), one under the notch (pins down),       reads toward the lanes
                              a region of about 550 um between
read, write registers         in each region, along the pin edges                     reads are registered at the pins
MAC lanes, cancel stage       middle of the south arm, lanes north of the cancel      outputs and references on the south edge
                              stage
basis generator               middle of the south arm, south of the inner corner      takes both downlink references
RLS engine, ring, registers   north arm, east of the correlation store                low-rate links to the lanes are pipelined
============================  ======================================================  ==========================================

12.3 Pins
---------

Pins are placed by script from the port groups, never on an edge that a macro
blocks: band-1 receive and test pins on the west edge in the regions between
west-column banks, references, outputs, ``clk`` and ``rst_n`` on the south
edge between the corner banks, ``rx2_dl`` on the notch's south-facing edge,
``rx2_ul`` on its west-facing edge, and the ring on the north edge east of the
west column. A pin reaches 0.72 um into the die. On the west edge and the
notch's west-facing edge that is past the rows' inset, so each pin there gets
a placement blockage six sites deep under it. Pins on the south and north
edges end short of the rows.

12.4 Power grid and routing
---------------------------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps over
each macro that cross its Metal4 supply pins, and TopMetal1 straps, which are
the block's supply pins. The rails and straps end at the rows' inset, inside
the outline. TopMetal2 is left to the chip. For the IR analysis
the block is fed only where the chip's TopMetal2 straps cross the TopMetal1
straps, taken as one strap for each rail every 150 um, and the drop must stay
within 3% per rail.

12.5 Clock tree and parasitic estimates
---------------------------------------

The tree is built after placement with clusters of at most 8 sinks and a
buffer every 400 um. The clock gates and banks are clustered in fours within
200 um, so that each gate lies near the buffer that drives it. The banks
obstruct every routing layer, so a tree net whose driver and sinks lie on
opposite sides of a bank is routed round the bank's end. After the tree a
script finds such nets: a buffer cut off from all its sinks is moved to
them, and a group of cut-off sinks gets its own copy of the buffer, fed from
the buffer's input, so that only one wire goes round the bank. Tree buffers
with more than 8 sinks are copied down to 8. A clock gate whose output
reaches a sink more than 100 um away gets a tree buffer beside it, since the
gate cell is too weak to drive that wire. A tree net whose pins span more
than 400 um (half-perimeter of their box) has its sinks cut in two across
the box's longer side until each group spans at most 400 um, each group away
from the driver getting a copy of the driver, as long as a buffer drives the
driver's input and that input stays within the fanout of 8 (a clock gate's
output is left alone).

The tree builder drives the registers' tree and the tree of the clock gates
and banks separately from the port, and balances the registers' tree with a
chain of delay buffers. That chain is fed from the output of the other
tree's root buffer instead, so that paths between the two trees share the
port's wire and that buffer, and the derates on the shared part cancel.
Each gated branch is then balanced to the registers' mean insertion delay
(slow corner). A late gate's clock pin is moved up the tree to the net that
brings its branch nearest the mean, within the fanout of 8, and an early
gate gets sg13g2_buf_16 cells in series ahead of it.

A clock gate whose registers lie on both sides of a bank reaches one side
only by a wire round the bank's end. Before the tree is built, the
registers of each gate that reach each other without crossing a bank form
groups, and every group away from the gate gets a copy of the gate, on the
same enable, test enable and clock, at the group's centroid (on the
placement of run ``signoff-15``: the accumulator's even and odd gates and
read gate 2 of the correlation store). The balance above judges wires as
straight and the slow corner only, so after the tree step a session of its
own routes the design globally and holds the gated branches within a
window. At each of the slow and the fast corner the window spans the late
arrivals of the registers under no clock gate. A gate whose registers fall
outside it at either corner is changed, whichever way leaves the least
excess summed over both corners: its clock pin is moved up the tree, within
the fanout of 8, counting the delay buffers that the move leaves without a
load and removes, or it gets up to three sg13g2_buf_16 cells in series
ahead of it. The changed nets are routed again and the round repeats, four
times at most. A round judges its moves on the arrivals before them, and a
moved pin's new wire can make its branch later than foreseen, so the
tree's database is written again only after a round that narrows the
spread (the two corners' spreads, each as a fraction of its mean arrival,
summed).

The banks are clocked 0.4 ns ahead of the registers' mean insertion delay
(slow corner). Their read paths bind while their inputs' setup has over 3 ns
to spare, and an earlier bank clock gains on both the read path and the
inputs' hold. The tree builder balances each bank through a chain of delay
buffers; the bank's clock pin is moved up that chain to the last net that
arrives at least 0.4 ns before the registers' mean, and the delay buffers
left without a load are removed.

Last, a sg13g2_buf_16 is placed at the ``clk`` port and drives the wire to
the tree's root buffer, which the tree builder places near the middle of
the die. Without it the port's driving cell (sg13g2_buf_2 in the SDC)
drives that wire of about 1 mm. The buffer moves every sink alike, so the
balance and the banks' lead are not changed by it.

Placement, the tree and global routing estimate wire loads with per-layer
resistance and capacitance fitted by least squares to the sign-off
extraction of a routed database of this block (slow corner), and repair slew
and capacitance with a 20% margin, setup with 0.1 ns and hold with 0.05 ns.
A timing ECO on the routed database, with the sign-off extraction, holds
the gated branches within the window once more, on the extraction, repairs
what is left and routes only the changed nets again. The tree step's other
mends are not applied again to the routed tree, since on the base of run
``signoff-16`` they widened the spread. Each bank input whose slew exceeds
95% of its Liberty limit at either corner gets a sg13g2_buf_4 beside the
pin. The resizer finds such a pin on the extraction but leaves it, since it
judges the wire by its own model. A net over the fanout limit of 8 only by
its antenna diodes, which sign-off does not count as fanout, is kept from
the resizer's design repair, which would split it with sg13g2_buf_1 cells
placed across the banks. Before the repair the ECO buffers weak
drivers on long nets: each output on a path with less than 0.1 ns of setup
slack whose slew exceeds 0.45 ns gets a sg13g2_buf_4 beside its driver, in
rounds until none is left. The resizer's own buffering fails on the routed
block, and gates such as a221oi and o21ai come in one size only. Each pass
runs on the extraction of the database before it, and its own extraction
is judged by the sign-off command's slack, electrical, antenna and clock
checks. The first pass that passes them, or else the third, gives the
block that is signed off and handed off. Only the first pass changes the
clock tree, so that a later pass repairs hold against extracted clock nets.

12.6 Clock insertion delay and skew
-----------------------------------

The clock enters at ``clk`` on the south edge at x = 1681.4 um, and the tree
builder places its root buffer near the middle of the die, at (1528.6,
1041.4) um in run ``route-08``. The farthest register clock pin lies 3,496
um from the port and 2,302 um from the root (Manhattan distance), in the
north-west region of the west column. A sg13g2_buf_16 repeated on the tree's
wire (the flow's fitted clock-wire values, 0.44 ohm and 0.177 fF per um)
takes 0.103 ns a stage at a pitch of 100 um and 0.114 ns at 200 um at the
slow corner (run ``clock-09``). With the 5% late derate that is 1.08 and
0.60 ps per um. The insertion delay of the farthest register at the slow
corner, with the tree's pitch of 200 um, adds up as the following table
shows (delays of ``route-08`` as read in run ``clock-09``).

====================================  ==========  ============
Part                                  Delay (ns)  Run
====================================  ==========  ============
Port to the root buffer's output      1.03        ``route-08``
2,302 um at 0.60 ps per um            1.38        ``clock-09``
Clock gate (sg13g2_slgcp_1)           0.21        ``route-08``
Last level of a sink cluster          0.16        ``route-08``
Sum                                   2.78
====================================  ==========  ============

The insertion delay target is therefore 2.8 ns at every register clock pin
of ``clk`` (slow corner, late arrival). The banks are left out of it, since
they are clocked 0.4 ns ahead (section 12.5).

The skew target follows from hold. At the fast corner the scan links, the
shortest register paths, keep 0.17 ns of hold slack when launch and capture
clocks arrive together (run ``clock-09`` on the extraction of
``route-08``, after the 0.05 ns hold uncertainty). The tree's arrivals
spread about half as far at the fast corner as at the slow corner (0.49
against 0.95 ns in ``route-08``). A spread of 0.30 ns at the slow corner,
0.15 ns at the fast corner, therefore leaves every such link with hold slack
before any repair. It is also 3.5% of the 8.68 ns period, near the 0.26 ns
setup uncertainty. The skew target is a spread of the late arrivals over
all register clock pins of ``clk`` of at most 0.30 ns at the slow corner
and 0.15 ns at the fast corner. Note that a path between branches that
share no clock cell also loses 10% of its insertion delay to the 5%
derates, which the target does not cover.

Release 1.0, on its sign-off extraction (run ``clock-10``), misses all
three targets, and release 1.1 (run ``signoff-15``) misses them by more.
Release 1.2, with the gate copies and the window balance of section 12.5,
meets the insertion target on its sign-off extraction (run
``signoff-17``) and misses the spread target at both corners, as the
following table shows.

=================================  ========  ==============  ==============  ==============  ===
Figure                             Target    Release 1.0,    Release 1.1,    Release 1.2,    Met
                                             extraction      extraction      extraction
=================================  ========  ==============  ==============  ==============  ===
Latest register, slow (ns)         2.8       3.733           3.589           2.672           yes
Register spread, slow (ns)         0.30      0.616           1.226           0.423           no
Register spread, fast (ns)         0.15      0.327           0.762           0.232           no
=================================  ========  ==============  ==============  ==============  ===

A missed target is listed with release 1.0's figures on its extraction:
0.616 and 0.327 ns for the spread (and 3.733 ns for the latest register,
which is now met). ``make clock-report`` fails on a figure past its listed
one, so it fails on release 1.1's extraction and passes on release 1.2's.

Release 1.1's spread was set by three clock gates whose registers lie on
both sides of a bank: the tree reached one side by a wire round the bank's
end, up to 0.66 ns at the slow corner, and the balance, judging wires as
straight, delayed the latest of them further (run ``clock-14``). In
release 1.2 the gated branches lie within the window that the registers
under no clock gate span, 0.423 ns at the slow corner on the base's
extraction, so the spread that is left is that of the tree builder's own
register tree. The first ECO pass no longer repeats the tree step's gate
buffer and net splits, which widened the spread of run ``signoff-16`` by
28 ps slow and 44 ps fast (run ``clock-17``).

The three changes of runs ``clock-11`` to ``clock-13`` (the root buffer
at the port, the 400 um pitch and the gate clusters) took the latest
register from 3.931 to 2.821 ns at global route without narrowing the
spread. Figures at global route are estimates until the tree is routed
and extracted.

12.7 Spare cells
----------------

Spare cells are placed in clusters for a later functional fix in metal only.
Every cluster has the same cells in three rows of 80 sites (38.40 x
11.34 um). The floorplan places them after the power grid and before global
placement, FIRM on the rows and site grid, so that the placer works round
them and no legalizer moves them. The following table gives one cluster's
cells and how their pins are connected.

====================  ============  =========================================  ======
Cell                  In a cluster  Pins                                       In all
====================  ============  =========================================  ======
``sg13g2_sdfrbpq_1``  2             D, SCD and SCE low, RESET_B high, CLK on   86
                                    ``clk``, Q open
``sg13g2_slgcp_1``    1             GATE, SCE and CLK low, GCLK open           43
``sg13g2_mux2_1``     2             inputs low, output open                    86
``sg13g2_xor2_1``     2             inputs low, output open                    86
``sg13g2_buf_4``      2             input low, output open                     86
``sg13g2_nand2_1``    4             inputs low, output open                    172
``sg13g2_nor2_1``     4             inputs low, output open                    172
``sg13g2_inv_2``      4             input low, output open                     172
``sg13g2_o21ai_1``    2             inputs low, output open                    86
``sg13g2_tielo``      7             each drives at most 8 inputs of its row    301
``sg13g2_tiehi``      1             drives both RESET_B pins                   43
Sum                   31                                                       1,333
====================  ============  =========================================  ======

The scan flop is the one that the stitched netlist uses. A cluster holds
415.5 um2 of cells, so 1% of release 1.0's 1.778 mm2 of standard cells
(17,800 um2) gives 43 clusters, or 17,866 um2. The flops' clocks are on
``clk``, because a flop whose clock pin is tied low is an unclocked register
to check_setup, which the sign-off command's constraint check and the flow's
own checks fail. A clock gate with CLK tied low is no register there. The
spare flops are therefore sinks of the clock tree, while their scan inputs
and enables are tied low and they stay off the scan chains.

Every spare cell but the flops is dont_touch, and so are the tie nets. The
flops are left free, since a dont_touch flop stops the tree builder when it
takes its clock pin (ODB-0370). A flop with constant inputs and an open
output lies on no timing path, so the repairs, which work on paths and on
loaded outputs, leave it as it is. A FIRM cell is not moved by the
legalizers. Through placement and the clock tree (run ``spare-01``) every
spare stayed in its place with its cell and connections.

The clusters are shared out over the units in proportion to their cell
area, at least one for each unit, as the following table gives. Synthesis
flattens the design, so only the registers keep their unit's name. Each
other cell is counted with the unit of the nearest named register, found
breadth first over the nets, leaving out supply, clock and tie nets and
nets of over 64 pins. Within a unit the cells are cut across the wider side
into as many parts as the unit has clusters, in proportion to cell area, and
each cluster goes to the legal place nearest its part's area-weighted
median.

================  ==================================================  ===========  ========
Unit              Top-level instances                                 Cells (um2)  Clusters
================  ==================================================  ===========  ========
MAC lane 0        ``u_lane0``                                         203,959      6
MAC lane 1        ``u_lane1``                                         188,186      6
MAC lane 2        ``u_lane2``                                         172,526      5
MAC lane 3        ``u_lane3``                                         182,282      5
basis generator   ``u_basis``, ``u_nco4``, ``u_nco5``                 175,019      5
cancel stage      ``u_cancel0`` to ``u_cancel3``, ``u_pim_sum4``,     118,009      4
                  ``u_pim_sum5``, ``u_power_meter``
RLS engine        ``u_rls``, ``u_desired``                            359,569      11
ring node         ``u_ring_node``, ``u_ring_cdc``, ``u_regs``         44,854       1
================  ==================================================  ===========  ========

The cell areas are those of release 1.0's globally placed database, from
which ``make spare-sites`` wrote the committed site table
(``flow/spare_sites.txt``). A cluster keeps 5 um from the die's outer edges
and from the notch, so a core inset by one site and one row leaves every
cluster on rows. It also keeps clear of the pin keep-outs, of the inner
corner's partial blockages and, by 10 um, of other clusters. The table gives
each cluster's lower-left corner, and the floorplan snaps it to the row and
site that hold it, so the rows are found by query and never by a stored
coordinate. Spare cells are named ``spare_cNN_KIND_I`` by cluster, kind
and index.

The counts and areas of this section come from the floorplan and placement
of this change on release 1.0's netlist (run ``spare-01``). Release 1.1
carries every cluster through routing and sign-off (run ``signoff-15``),
where the spare list of the final database found each cluster in place
with its outputs open.
