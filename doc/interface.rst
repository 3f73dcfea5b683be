.. ============================================================================
.. interface.rst : Grodno-PIMC ports, ring protocol and registers
.. ============================================================================

==============================
Grodno-PIMC interface
==============================

1. Ports
========

Grodno-PIMC has eight AXI4-Stream inputs without backpressure, four outputs,
a register-ring port, and clock, reset and test pins. Every stream word is 32
bits, with I in bits 15:0 and Q in bits 31:16, two's complement. The streams
have no ``tready``. The ports are listed in the following table.

=========================================  =====  =====  ==========  =================================================
Port                                       Dir    Bits   Clock       Function
=========================================  =====  =====  ==========  =================================================
``clk``                                    in     1                  main clock, 115.2 MHz
``rst_n``                                  in     1      async       main-domain reset, active low
``rx1_dl_tvalid``, ``rx1_dl_tdata``        in     1, 32  ``clk``     band-1 downlink receive
``rx1_ul_tvalid``, ``rx1_ul_tdata``        in     1, 32  ``clk``     band-1 uplink receive
``rx2_dl_tvalid``, ``rx2_dl_tdata``        in     1, 32  ``clk``     band-2 downlink receive
``rx2_ul_tvalid``, ``rx2_ul_tdata``        in     1, 32  ``clk``     band-2 uplink receive
``ref1_dl_tvalid``, ``ref1_dl_tdata``      in     1, 32  ``clk``     band-1 downlink transmit reference
``ref1_ul_tvalid``, ``ref1_ul_tdata``      in     1, 32  ``clk``     band-1 uplink transmit reference
``ref2_dl_tvalid``, ``ref2_dl_tdata``      in     1, 32  ``clk``     band-2 downlink transmit reference
``ref2_ul_tvalid``, ``ref2_ul_tdata``      in     1, 32  ``clk``     band-2 uplink transmit reference
``out1_dl_tvalid``, ``out1_dl_tdata``      out    1, 32  ``clk``     band-1 downlink, cancelled
``out1_ul_tvalid``, ``out1_ul_tdata``      out    1, 32  ``clk``     band-1 uplink, cancelled
``out2_dl_tvalid``, ``out2_dl_tdata``      out    1, 32  ``clk``     band-2 downlink, cancelled
``out2_ul_tvalid``, ``out2_ul_tdata``      out    1, 32  ``clk``     band-2 uplink, cancelled
``ring_clk``                               in     1                  ring clock, 20 MHz
``ring_rst_n``                             in     1      async       ring-domain reset, active low
``ring_in_valid``, ``ring_in_data``        in     1, 8   ring_clk    ring bytes in
``ring_out_valid``, ``ring_out_data``      out    1, 8   ring_clk    ring bytes out
``test_mode``                              in     1      static      test mode (reset bypass)
``scan_en``                                in     1      ``clk``     scan shift enable, opens every clock gate
``scan_in``                                in     8      ``clk``     scan chain inputs
``scan_out``                               out    8      ``clk``     scan chain outputs
=========================================  =====  =====  ==========  =================================================

An output's ``tdata`` is zero in every cycle in which its ``tvalid`` is low,
and ``ring_out_data`` is zero whenever ``ring_out_valid`` is low. Each reset
is asserted asynchronously, so the outputs of a domain take these values as
soon as its reset pin falls, without a clock edge. In
functional mode ``test_mode`` and ``scan_en`` are held low.

2. Streams
==========

2.1 Normal operation
--------------------

After reset the block is disabled. Software sets the delays, weights and
enables over the ring, then sets ``CONTROL.enable``. The first ``tvalid`` on
any enabled input then locks the frame (specification, Frame timing). From
then on every input presents ``tvalid`` in slot 0 of each 15-cycle frame.
Every accepted receive sample of path p produces exactly one output sample on
the path's output, with ``tvalid`` high three cycles after the input's
``tvalid``. The output value is given by the specification's Cancel stage
section.

2.2 Outcomes
------------

The following table gives the outcome of each irregular case on the streams.

=============================================  ====================================================================
Case                                           Outcome
=============================================  ====================================================================
``tvalid`` while disabled or in reset          ignored; no output, no status bit
``tvalid`` on a disabled input                 ignored; no status bit; a disabled receive input gives no output, a
                                               disabled reference is taken as zero
``tvalid`` outside slot 0                      sample dropped; the input's ``STATUS.phase_error`` bit is set
enabled input without ``tvalid`` in slot 0     the input's ``STATUS.gap`` bit is set at the end of the frame; a
                                               missing receive sample gives no output; a missing reference sample
                                               is written to history as zero, so the delays stay aligned
every delivering input moves to one new slot   relock at the second such frame (specification, Relock); the block
for two frames in a row                        is flushed and ``STATUS.relock`` is set
``rx1_dl`` absent                              the frame locks on the first other enabled input; ``rx1_dl`` sets its
                                               gap bit every frame
delay register written in traffic              takes effect at a frame boundary: every tap-line entry uses one delay,
                                               either the old or the new one, never a mix
=============================================  ====================================================================

3. Register ring
================

3.1 Frames
----------

The ring carries 7-byte frames, one byte per ``ring_clk`` cycle with
``ring_in_valid`` high, on consecutive cycles. Bytes are listed in the
following table.

====  ===========  ======================================================================
Byte  Name         Request                          Answer
====  ===========  ======================================================================
0     node         node address, 0x50 for this block (the same in the answer)
1     command      0x01 write, 0x02 read; bit 7 is clear in a request and set in an answer
2     address      register word address (the same in the answer)
3..6  data         write data, bits 7:0 first; ignored in a read   read data for 0x82, zero for a refused read,
                                                                     otherwise the request's data
====  ===========  ======================================================================

The ring holds one frame at a time: the master sends the next frame only
after the previous one has come back to it. The node takes a frame whose node
byte is 0x50 and whose command byte has bit 7 clear. It forwards every other
frame unchanged, two ``ring_clk`` cycles later. A taken read or write is
executed, and its answer is sent as seven consecutive bytes once the access
has completed, in normal operation starting nine ``ring_clk`` cycles after the
cycle in which the request's last byte was on ``ring_in_data``. A taken frame
with an unknown command is answered 0xE1 by the node, starting two cycles
after its last byte.
A frame ends after its seventh byte, so frames may follow each other without
an idle cycle. A byte that cannot start a taken frame, such as a lone first
byte, is forwarded.
A taken frame in which ``ring_in_valid`` falls before the seventh byte is
discarded. A frame that is not taken is forwarded byte for byte, the last
byte received before ``ring_in_valid`` falls included.

3.2 Status
----------

The answer's command byte is one of the following.

======  ==================================================================
Status  Meaning
======  ==================================================================
0x81    write done
0x82    read done; bytes 3 to 6 hold the data
0xE0    not executed, because the main domain was in reset
0xE1    unknown command; not executed
0xE2    address not mapped, or the register is read-only; a write changes
        nothing and a read returns zero
======  ==================================================================

3.3 Resets and the crossing
---------------------------

The following table gives the outcome when a reset meets a transfer.

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
request while the main domain is in reset           answered with 0xE0 and not executed; an unknown command is
                                                    answered 0xE1
``rst_n`` asserted during a transfer                answered with 0xE0, unless the access had completed and its
                                                    acknowledge had reached the ring side first, in which case the
                                                    normal status comes back and the access was done; a normal status
                                                    always means the access was done, and nothing is replayed
``ring_rst_n`` asserted during a transfer           no answer; the partial or taken frame is discarded; a request that
                                                    the main domain's synchronizer has already registered completes,
                                                    one that it has not is never done; nothing is done twice
first ring cycle after the ring reset ends          a frame that starts in that cycle is taken normally
first clock cycle after the main reset ends         registers hold their reset values; a request that arrives at once is
                                                    answered normally or, while the ring side still sees the reset,
                                                    with 0xE0; never executed twice
bytes arriving while a taken frame executes or its  dropped, from the cycle after the request's last byte to the
answer goes out                                     cycle before the answer's last byte (the ring protocol never
                                                    sends them); the tail of a frame that runs past that window is
                                                    treated as new bytes
==================================================  ==================================================================

A reset ends when its synchronizer releases the domain, on the second clock
edge of that domain after the reset pin rises. Either reset alone leaves the
other domain running: the ring keeps forwarding frames during a main reset,
and the streams keep flowing during a ring reset.

A main reset is released only by ``clk`` edges, so with ``clk`` stopped since
power-up the main domain stays in reset after ``rst_n`` rises, and the first
row of the table applies. Outside a main reset, register access needs ``clk``
running. A ring reset followed by a request while ``clk`` is stopped leaves
the crossing waiting for an acknowledge that the main domain never gives, and
the node then drops every frame until the next ring reset.

4. Registers
============

4.1 Map
-------

Registers are 32 bits wide at word addresses. Bits not listed read as zero and
are ignored on write. ``W1C`` bits are cleared by writing one. The map is given
in the following table.

=======  ======================  ======  ===================================================================  ==============
Address  Name                    Access  Fields                                                               Reset
=======  ======================  ======  ===================================================================  ==============
0x00     ``ID``                  RO      0x4750_4D43                                                          0x4750_4D43
0x01     ``CONTROL``             RW      [0] ``enable``                                                       0
0x02     ``INPUT_ENABLE``        RW      [7:0] one bit per input, see 4.2                                     0xFF
0x03     ``ADAPT_ENABLE``        RW      [5:0] one bit per canceller                                          0
0x04     ``DELAY_ISO0``          RW      [9:0] isolation delay, path 0                                        0
0x05     ``DELAY_ISO1``          RW      [9:0] isolation delay, path 1                                        0
0x06     ``DELAY_ISO2``          RW      [9:0] isolation delay, path 2                                        0
0x07     ``DELAY_ISO3``          RW      [9:0] isolation delay, path 3                                        0
0x08     ``DELAY_PIM4_BAND1``    RW      [9:0] canceller 4, delay of ``ref1_dl``                              0
0x09     ``DELAY_PIM4_BAND2``    RW      [9:0] canceller 4, delay of ``ref2_dl``                              0
0x0A     ``DELAY_PIM5_BAND1``    RW      [9:0] canceller 5, delay of ``ref1_dl``                              0
0x0B     ``DELAY_PIM5_BAND2``    RW      [9:0] canceller 5, delay of ``ref2_dl``                              0
0x0C     ``PIM_SELECT``          RW      [0] canceller 4 squares ``ref2_dl`` when set, [1] canceller 5 alike  0
0x0D     ``NCO_FREQUENCY4``      RW      [23:0] phase step per frame, canceller 4                             0
0x0E     ``NCO_FREQUENCY5``      RW      [23:0] phase step per frame, canceller 5                             0
0x10     ``RLS_CONFIG``          RW      [7:0] ``N_dec``, [15:8] S, [19:16] K, [30:24] ``N_u``                0x2004_1010
0x11     ``STATUS``              RW      [7:0] ``phase_error`` W1C, [15:8] ``gap`` W1C, [16] ``locked`` RO,   0
                                         [17] ``relock`` W1C
0x12     ``RLS_STATUS``          RO      [2:0] canceller of the turn (7 when idle), [7:4] sub-windows in      0x0000_0007
                                         the window, [15:8] updates issued (wraps), [22:16] coordinate
                                         updates of the last issued solve; see 4.3
0x13     ``FRAME_INDEX``         RO      frame index (specification, Lock); held while unlocked, and after    0
                                         ``CONTROL.enable`` is cleared it may read one more than the last
                                         frame whose samples were accepted
0x14     ``POWER0``              RO      residual power of path 0                                             0
0x15     ``POWER1``              RO      residual power of path 1                                             0
0x16     ``POWER2``              RO      residual power of path 2                                             0
0x17     ``POWER3``              RO      residual power of path 3                                             0
0x40+    ``WEIGHT``              RW      canceller c, tap k at 0x40 + 16 c + k; [11:0] I, [27:16] Q           0
=======  ======================  ======  ===================================================================  ==============

Weight addresses exist for taps 0 to 11 of cancellers 0 to 3 and taps 0 to 5
of cancellers 4 and 5. The others are not mapped. Weight fields read back
sign-extended to 16 bits (bits 15:12 copy bit 11, bits 31:28 copy bit 27).

``RLS_CONFIG`` fields are limited when written: ``N_dec`` below 16 is stored
as 16, S of 0 as 1 and above 128 as 128, K of 0 as 1 and above 12 as 12, and
``N_u`` of 0 as 1 and above 64 as 64. A read returns the stored values. The
engine takes the register at the start of each turn.

4.2 Input enable bits
---------------------

The bits of ``INPUT_ENABLE``, ``STATUS.phase_error`` and ``STATUS.gap`` are
in the following order.

===  ===========
Bit  Input
===  ===========
0    ``rx1_dl``
1    ``rx1_ul``
2    ``rx2_dl``
3    ``rx2_ul``
4    ``ref1_dl``
5    ``ref1_ul``
6    ``ref2_dl``
7    ``ref2_ul``
===  ===========

4.3 Timing of register effects
------------------------------

A register write takes effect in the main domain when its answer is sent or
before. Delays and NCO frequencies take effect at a frame boundary. A weight
takes effect at the next window boundary (specification, Weight updates), or
at once while the block is not locked. The other fields take effect at once. A
status bit set in the same cycle as its W1C write stays set. ``RLS_STATUS``
changes its sub-window count at each close, and its two counts in the frame in
which an update is issued (``fc(s) + 254``). A turn start sets the count of
sub-windows to zero. While the engine is idle, the canceller field reads 7 and
the count of sub-windows reads zero.

4.4 Outcomes where requests meet
--------------------------------

The following table gives the outcome wherever two requests meet on one
register or resource.

=================================================  ===================================================================
Case                                               Outcome
=================================================  ===================================================================
history write and prefetch read on one bank        never in one cycle: the write is at e2 and the reads at e3 to e6
ring write and RLS update of one weight at one     the RLS update wins; the ring write is lost
window boundary
ring write to a canceller under adaptation         used until the canceller's next update, which overwrites it; the
                                                   solver starts from its own last result
ring read of a weight being updated                returns the whole old or the whole new weight, never a mix
ring read of ``POWER`` at a block end              returns the whole old or the whole new value
W1C write and a new event on one status bit        the bit stays set
``ADAPT_ENABLE`` bit cleared during a turn         the turn ends at its next snapshot frame; a pending solve is dropped
``RLS_CONFIG`` written during a turn               used from the next turn
ring write of a weight near a turn start           whether the turn's starting point includes it is free within two
                                                   frames of the start; outside that window the order is as written
``CONTROL.enable`` cleared                         the block is flushed and unlocked; outputs stop after the frame in
                                                   progress
=================================================  ===================================================================
