.. ============================================================================
.. integration.rst : Grodno-PIMC integration notes for the chip
.. ============================================================================

===============================
Grodno-PIMC integration notes
===============================

1. Block
========

Grodno-PIMC is the cross-band PIM and isolation canceller of the two-band
FDD repeater chip. It is delivered as one flat hard block, ``grodno_pimc``,
on IHP SG13G2 at 115.2 MHz, with its eight
``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks inside. Its function, ports and
registers are given in the specification (Grodno-PIMC cross-band PIM
canceller) and the interface document (Grodno-PIMC interface).

The block is not signed off. The views and figures below are those of the
run named in the following table, and section 11 lists its misses. A
release run will renew them, so each figure stands in a table with the run
that made it, and that run's row here gives its commit.

==========  ==========  ========================================================
Run         Commit      What it made
==========  ==========  ========================================================
signoff-07  b1aebd3     the routed block from a clean checkout (RTL frozen at
                        9ecf7e5), both timing ECO passes, the hand-off views of
                        the second pass (``eco2``), and the whole sign-off of
                        ``eco2`` in both modes at every corner (2026-12-21)
==========  ==========  ========================================================

2. Outline and layers
=====================

The outline is a 3:2 rectangle whose north-east quarter, the notch, is left
to the band-2 channelizer. The origin is the south-west corner, and the
final database has the L itself as its die. The outline was fixed at RTL
freeze. The following table gives its figures.

============================  ==========================================  ==========
Figure                        Value                                       Run
============================  ==========================================  ==========
Rectangle                     3369.60 x 2245.32 um                        signoff-07
Notch                         (1684.80, 1122.66) to (3369.60, 2245.32)    signoff-07
L                             5.674 mm2                                   signoff-07
Banks                         8, 1.201 mm2                                signoff-07
Standard cells                109,967 instances, 1.775 mm2                signoff-07
Utilization over the L        52.44%                                      signoff-07
============================  ==========================================  ==========

Nothing of the block is drawn in the notch. The GDS was checked for shapes
there on all 36 of its layers (``make check-layout``, run ``signoff-07``).

The abstract is a ``CLASS BLOCK`` macro of the rectangle's size. It covers
the L, and only the L, with obstructions on Metal1 to TopMetal1, and draws
the L on the kit's OVERLAP layer, so that the chip's placer can put another
block in the notch. The layers are used as follows.

============  ================================================================
Layer         Use inside the block
============  ================================================================
Metal1        cell rails (supply), no signal wires
Metal2        signals, pins on horizontal edges
Metal3        signals, pins on vertical edges
Metal4        signals, bank supply pins
Metal5        signals, supply straps over the banks
TopMetal1     supply straps, which are the supply pins
TopMetal2     not used, left to the chip over the whole block
============  ================================================================

3. Pins
=======

3.1 Sides and order
-------------------

Every signal pin lies on an edge of the L, in a stretch that no bank
blocks. Within a group the ``tvalid`` or ``valid`` pin comes first, then the
data bits from bit 0 upward. Pins are counted from south to north on a
vertical edge and from west to east on a horizontal one. The following table
gives each group's place as built in run ``signoff-07`` (first and last pin
centre along the edge).

=====================================  ========================  ========  =========  ==================
Group                                  Edge                      Order     Layer      From, to (um)
=====================================  ========================  ========  =========  ==================
``rx1_dl``                             west                      1-33      Metal3     233.52, 372.12
``rx1_ul``                             west                      34-66     Metal3     376.32, 514.92
``test_mode``, ``scan_en``             west                      67-68     Metal3     987.84, 1003.80
``scan_in[0]`` to ``scan_in[7]``       west                      69-76     Metal3     1019.34, 1130.64
``scan_out[0]`` to ``scan_out[7]``     west                      77-84     Metal3     1146.60, 1257.48
``ref1_dl``                            south                     1-33      Metal2     827.52, 1034.88
``ref1_ul``                            south                     34-66     Metal2     1041.12, 1248.00
``out1_dl``                            south                     67-99     Metal2     1254.72, 1461.60
``out1_ul``                            south                     100-132   Metal2     1468.32, 1675.20
``clk``, ``rst_n``                     south                     133-134   Metal2     1681.44, 1688.16
``out2_dl``                            south                     135-167   Metal2     1694.40, 1901.28
``out2_ul``                            south                     168-200   Metal2     1908.00, 2114.88
``ref2_dl``                            south                     201-233   Metal2     2121.60, 2328.48
``ref2_ul``                            south                     234-266   Metal2     2334.72, 2542.08
``ring_clk``, ``ring_rst_n``           north                     1-2       Metal2     844.80, 886.08
``ring_in_valid``, ``ring_in_data``    north                     3-11      Metal2     926.88, 1255.20
``ring_out_valid``, ``ring_out_data``  north                     12-20     Metal2     1296.00, 1624.32
``rx2_dl``                             notch, south-facing edge  1-33      Metal2     1737.12, 2532.48
``rx2_ul``                             notch, west-facing edge   1-33      Metal3     1178.52, 2189.46
=====================================  ========================  ========  =========  ==================

The block has 436 signal pins: 84 on the west edge, 266 on the south edge,
20 on the north edge and 33 on each edge of the notch. The east edge below
the notch has none. Each pin is 0.2 um wide and 0.72 um deep, at right
angles to its edge. Pins on the notch's edges are drawn inside the L, up to
the edge.

3.2 Pin order view
------------------

The pin order view (``grodno_pimc_pins.txt``) lists every pin with its
edge, order, direction, layer and centre, and the supply pins by layer. It
is generated from the final database with the other views, and a copy is
kept in the repository. The sign-off command compares that copy with the
one just built, so a moved pin fails sign-off until the copy is renewed.

4. Supplies
===========

4.1 Straps as pins
------------------

The block has one supply, VDD and VSS, which also feeds both parts of
every bank. Its supply pins are the TopMetal1 straps, which run north to
south over the whole height west of the notch and up to the notch east of
it. The following table gives the straps.

====  =========  =======  =======  ==============================  ======  ==========
Rail  Layer      Width    Pitch    Centres                         Count   Run
====  =========  =======  =======  ==============================  ======  ==========
VDD   TopMetal1  3.2 um   75 um    x = 56.25 um + k x 75 um         45      signoff-07
VSS   TopMetal1  3.2 um   75 um    x = 18.75 um + k x 75 um         45      signoff-07
====  =========  =======  =======  ==============================  ======  ==========

The abstract also marks the Metal1 rails and the banks' Metal5 straps as
shapes of the supply pins. The IR figures below hold for a chip that
connects at TopMetal1 only.

4.2 IR drop
-----------

The IR analysis feeds the block only where the chip's TopMetal2 straps cross
its TopMetal1 straps of the same rail. The chip's straps are taken to run
east to west, one for each rail every 150 um, with VDD at
y = 37.5 um + k x 150 um and VSS at y = 112.5 um + k x 150 um. That gives
514 feed points on VDD and 499 on VSS, each an ideal source. The drops of
the levels add, so the specification's limit of 3% per rail is shared
between the chip's grid above the crossings and the block's grid below
them. The following table gives the block's static drop and the share of
that limit that it uses.

====  ======  ========  ======================  ======  ==================  ==========
Rail  Drop    Drop      Worst point (um)        Limit   Share of the limit  Run
====  ======  ========  ======================  ======  ==================  ==========
VDD   0.075%  0.905 mV  (2358.5, 925.6)         3%      2.5%                signoff-07
VSS   0.076%  0.908 mV  (807.8, 1338.4)         3%      2.5%                signoff-07
====  ======  ========  ======================  ======  ==================  ==========

The chip's grid may therefore drop up to 2.92% of the supply down to the
crossings. A chip grid with sparser TopMetal2 straps was not analysed.

4.3 Power
---------

The following table gives the power on the testbench's sustained workload
at the typical corner. The activity comes from a simulation without cell
delays, so glitch power is left out.

==========================  ==========  ==========
Part                        Power       Run
==========================  ==========  ==========
Clock network               36.64 mW    signoff-07
Registers                   28.55 mW    signoff-07
Combinational logic         17.57 mW    signoff-07
Banks                       3.13 mW     signoff-07
Total                       85.88 mW    signoff-07
Leakage, in the total       0.03 mW     signoff-07
==========================  ==========  ==========

5. Clocks and resets
====================

5.1 Clocks
----------

The two clocks are asynchronous in the functional mode. In the shift mode
the tester drives both from one source at 25 MHz. The following table gives
the clocks and the mean insertion delay from each clock pin to the block's
registers.

=============  ========  ========  ===========  =====================  ==========
Clock          Function  Shift     Uncertainty  Mean arrival at the    Run
                                   (setup)      registers, slow, typ,
                                                fast (ns)
=============  ========  ========  ===========  =====================  ==========
``clk``        8.68 ns   40 ns     0.26 ns      3.538, 2.244, 1.521    signoff-07
``ring_clk``   50 ns     40 ns     1.5 ns       0.898, 0.558, 0.361    signoff-07
=============  ========  ========  ===========  =====================  ==========

The hold uncertainty is 0.05 ns on both clocks. The port budgets of
section 6 count from these mean arrivals, not from the clock pins. The
chip's registers that talk to the block must therefore be clocked at the
block's mean arrival, which means that its tree reaches the block's clock
pin earlier by the delay in the table. The timing models in the views hold
that insertion delay and no source latency. The skew between the registers
on port paths was 0.417 ns at the slow corner (limit 0.5 ns), and
the clock slew at the registers at most 72.4 ps at the typical corner
(run ``signoff-07``).

5.2 Resets
----------

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain. Both are
active low and need no timing relation to any clock. Each is asserted
asynchronously and released through a two-flop synchronizer on the second
edge of its own clock after the pin rises. Each reset is also synchronized
into the other domain, where it clears that domain's half of the register
crossing. With ``test_mode`` high, each reset pin drives its domain directly.

A reset of one domain leaves the other domain running. The following table
gives what the chip sees. The outcome of every case on the ring is given in
the interface document (Grodno-PIMC interface, section 3.3).

========================  ===================================================================
Reset alone               Outcome
========================  ===================================================================
``rst_n``                 The main domain's registers take their reset values, so the block
                          is disabled and unlocked. Every output ``tvalid`` goes low and its
                          ``tdata`` to zero as the pin falls, and the stream inputs are
                          ignored until the reset ends. The ring keeps forwarding frames, and
                          a register request is answered with status 0xE0 and not executed.
                          Software must program the block again after the reset.
``ring_rst_n``            The ring node is reset. ``ring_out_valid`` goes low and
                          ``ring_out_data`` to zero, and a frame in progress is dropped
                          without an answer. The streams keep flowing, and the registers
                          keep their values. A frame that starts in the first ring cycle
                          after the reset ends is taken normally.
========================  ===================================================================

Register access needs ``clk`` running. A ring request while ``clk`` is
stopped leaves the crossing waiting for an acknowledge that never comes, and
the node then drops every frame until the next ring reset. A main reset is
also released only by ``clk`` edges. The testbench run ``resets`` applies
each reset alone in mid-traffic and mid-transaction, with an access in the
first cycle after it ends. It passed on the RTL and on the synthesized and
final netlists in run ``signoff-07``. No run covers a stopped ``clk``.

6. Port timing
==============

6.1 Budgets
-----------

The port budgets are the specification's and were timed as given in the
following table. Each input was timed with a ``sg13g2_buf_2`` as its
driver, and every port with a load of 15 fF. Timing includes 5% on-chip variation, early and late.

======================================  ============  =========  ============  ============
Ports                                   Clock         Mode       Input delay   Output delay
                                                                 (ns)          (ns)
======================================  ============  =========  ============  ============
``rx1_*``                               ``clk``       both       0 to 3.9
``rx2_*``                               ``clk``       both       0 to 3.1
``ref*``                                ``clk``       both       0 to 4.3
``out*``                                ``clk``       both                     0 to 4.3
``ring_in_*``                           ``ring_clk``  both       0 to 20
``ring_out_*``                          ``ring_clk``  both                     0 to 20
``scan_in``, ``scan_out``               ``clk``       function   0 to 4.3      0 to 4.3
``scan_in``, ``scan_out``               ``clk``       shift      0 to 16       0 to 16
======================================  ============  =========  ============  ============

In the shift mode ``scan_out[6]`` is timed against ``ring_clk``, because
chain 6 ends on a ring-domain flop (section 7). ``rst_n`` and ``ring_rst_n`` have no
budget. Their paths are bounded to 8 ns from the pin, and their release has
no hold check, because the synchronizers take it. ``test_mode`` and
``scan_en`` are constant in each mode (low in the functional mode, high in
the shift mode) and are not timed.

6.2 Results
-----------

The following table gives the worst slack of the paths through each group
of ports in the functional mode, setup at the slow corner and hold at the
fast corner, where each was worst.

======================================  ===============  ===============  ==========
Ports                                   Setup (ns)       Hold (ns)        Run
======================================  ===============  ===============  ==========
``rx1_*``                               +2.538           +0.089           signoff-07
``rx2_*``                               +3.022           +0.139           signoff-07
``ref*``                                +2.304           +0.200           signoff-07
``out*``                                +1.742           +0.203           signoff-07
``ring_in_*``                           +25.069          +0.187           signoff-07
``ring_out_*``                          +27.050          +0.239           signoff-07
``scan_in``                             +1.994           +0.207           signoff-07
``scan_out``                            +2.409           +0.205           signoff-07
``rst_n`` (recovery)                    +2.736                            signoff-07
``ring_rst_n`` (recovery)               +6.072                            signoff-07
======================================  ===============  ===============  ==========

In the shift mode ``rst_n`` misses recovery at the slow corner (section 11).

7. Scan
=======

Every flop is a scan flop, and the chains are stitched by placement before
the clock tree. The test pins are used as given in the following table.

=========================  ============================  ==========================================
Pin                        Functional mode               Shift mode
=========================  ============================  ==========================================
``test_mode``              low                           high, so that each reset pin drives its
                                                         domain past the synchronizers
``scan_en``                low                           high, so that every scan flop takes its scan
                                                         input and every clock gate is open
``clk``, ``ring_clk``      115.2 MHz, 20 MHz             25 MHz, both from one tester source
``rst_n``, ``ring_rst_n``  as section 5.2                held inactive
=========================  ============================  ==========================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The following table
gives the chains as built.

=====  =======  =====================  ==================  ===========  ==========
Chain  Flops    Domains, in order      Lockup latch        Length (um)  Run
=====  =======  =====================  ==================  ===========  ==========
0      1,472    ``clk``                                    37,182       signoff-07
1      1,472    ``clk``                                    32,741       signoff-07
2      1,471    ``clk``                                    28,671       signoff-07
3      1,471    ``clk``                                    28,524       signoff-07
4      1,471    ``clk``                                    30,784       signoff-07
5      1,471    ``clk``                                    29,893       signoff-07
6      1,471    ``clk``, ``ring_clk``  ``scan_lockup_6``   29,965       signoff-07
7      1,471    ``clk``                                    25,842       signoff-07
=====  =======  =====================  ==================  ===========  ==========

The chains hold 11,770 flops. Chain 6 passes once from main-domain flops to
ring-domain flops, through the lockup latch, and ends on a ring-domain flop,
so ``scan_out[6]`` is timed against ``ring_clk`` in the shift mode. No chain
ends on the first stage of a synchronizer. The order of the flops in each
chain follows the placement and changes with every layout run, so test
patterns must be made from the final netlist of the release. The chain check
and a shift simulation through every chain passed on the final database and
netlist (``make check-scan``, run ``signoff-07``). No test patterns were
generated, and capture with ``test_mode`` high was not timed.

8. Register ring
================

The node sits on the chip's 8-bit register ring at address 0x50. The ring
carries one frame at a time, and the chip's ring master must send a frame
only after the previous one has come back to it. The node drops every byte
that arrives from the cycle after a taken request's last byte to the cycle
before its answer's last byte. A master that breaks the rule leaves the node
counting frame positions from the middle of a frame, so the tail of that
frame is forwarded as a fragment or, for some byte values, taken as a
request. No run covers a master that breaks the rule. The frame format and
the node's forwarding delay are given in the interface document (Grodno-PIMC
interface, section 3.1).

9. Antennas at the boundary
===========================

The abstract carries no antenna figures on any pin, so the chip's router
and antenna check see neither the gate behind an input pin nor a diode
inside the block. Every input pin drives a buffer inside the block, and
every output pin is driven by one. The following table gives the state of
the nets that reach a pin.

==============================================  ================================================  ==========
Item                                            State                                             Run
==============================================  ================================================  ==========
Pin nets with antenna diodes inside the block   84 of 436 (95 diodes): 32 each on                 signoff-07
                                                ``rx1_dl`` and ``rx1_ul``, 7 on ``ring_in``,
                                                7 on ``rx2_ul``, 3 on ``ref2_ul``, one each
                                                on ``rx2_dl``, ``ring_rst_n`` and ``test_mode``
Pin nets over the antenna limit                 none                                              signoff-07
Nets over the antenna limit                     2, both inside the block (section 11)             signoff-07
==============================================  ================================================  ==========

The diodes were counted in the final database of run ``signoff-07``. The
chip's wire on a pin net adds to the antenna ratio of the gate behind the
pin, and no run has checked that sum. The nets that cross the block's edge
must be checked in the chip's merged layout, or protected on the chip's
side.

10. Views
=========

The views are written from the final database by ``make views`` and are
checked as given in the following table. The GDS view has the same SHA-256
checksum as the GDS that sign-off read.

=============================  ======================================  ===============================================  ==========
View                           Contents                                Checks                                           Run
=============================  ======================================  ===============================================  ==========
``grodno_pimc.gds``            final layout                            DRC (the kit's main deck, 590 rules, 0           signoff-07
                                                                       markers), LVS clean, nothing in the notch,
                                                                       no withdrawn macro
``grodno_pimc.lef``            abstract                                nothing outside the L or in the notch, nothing   signoff-07
                                                                       on TopMetal2, not compared with the GDS
``grodno_pimc.v``              netlist without fill and decap cells    no withdrawn macro, and its database passed      signoff-07
                                                                       equivalence to the synthesized netlist and
                                                                       gate-level simulation (22 of 22), but the file
                                                                       itself was not simulated
``grodno_pimc_pg.v``           netlist with supplies, all cells        not checked
``grodno_pimc_CORNER.spef``    parasitics at slow, typ and fast        not compared with sign-off's extraction, and
                                                                       the three files are one extraction with the
                                                                       kit's nominal rules
``grodno_pimc_CORNER.lib``     timing models, functional mode          not compared with the block's flat timing
``grodno_pimc_MODE.sdc``       constraints of ``func`` and ``shift``,  the functional copy was read when the models
                               one file each                           were written, and sign-off read the project's
                                                                       own constraints
``grodno_pimc_pins.txt``       pin order                               compared at sign-off with the committed copy,
                                                                       from the next whole run on
memory-list script             the kit's memory list without the       no withdrawn macro in the synthesized netlist    signoff-07
                               1024x64 macro                           or the GDS
=============================  ======================================  ===============================================  ==========

The parasitics of every corner are therefore nominal, and the models built
on them are estimates. Sign-off extracts each corner with its own rules, so
the mean clock arrival in the views' constraints (3.425 ns at the slow
corner) differs from sign-off's (3.538 ns), both in run ``signoff-07``.

11. What was run and what was not
=================================

Run ``signoff-07`` ran every check of the sign-off command on the final
database and the project's own checks. The checks that failed, and the
slack that missed, are given in the following table. They stand in the
pending list with the same figures.

==========================  ===================================================================  ==========
Item                        Miss                                                                 Run
==========================  ===================================================================  ==========
Setup, functional mode      -0.396 ns at the slow corner on 2 of 24,285 endpoints, the           signoff-07
                            register file's weight read-back, inside the block
Recovery, shift mode        -0.161 ns at the slow corner on 86 of 3,291 endpoints, from          signoff-07
                            ``rst_n`` through the reset tree
Capacitance                 one buffer drives 367.1 fF (the limit is 300 fF), inside the block   signoff-07
Antennas                    2 nets over the ratio of 200 on Metal3 (234.1 and 213.9), inside     signoff-07
                            the block
==========================  ===================================================================  ==========

Hold passed at every corner in both modes, as did the clock checks, IR, DRC
of the kit's main deck and LVS. The following were not run:

- timing of the block in the chip, flat or with the views
- the chip's IR drop with the block's grid
- an antenna check of the nets that cross the block's edge
- the kit's extra DRC rules and the density rules (the block has no metal
  fill)
- a comparison of the views' parasitics and timing models with sign-off's
- test pattern generation and capture timing
- a stopped ``clk`` during register access, and a ring master that breaks
  the one-frame rule
