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

The block is signed off, and this is release 1.2. The views and figures
below are those of the runs named in the following table. Each figure
stands in a table with the run that made it, and that run's row here gives
its commit.

=============  ==========  =====================================================
Run            Commit      What it made
=============  ==========  =====================================================
signoff-17     341c416,    ``make signoff SIGNOFF_ARGS=--record`` from a clean
               4f79d29     checkout of 341c416 (RTL of 94aacf0) on 14 pinned
                           threads, moved on to 4f79d29 before its ECO stage:
                           the routed block, one timing ECO pass (``eco``),
                           the hand-off views of ``eco``, the whole sign-off
                           of ``eco`` in both modes at every corner (SIGNOFF
                           PASS, 30 passed), and the project's own checks
                           (2026-12-24 and 25)
release-1.2    2f675c6     ``signoff run signoff/grodno_pimc.toml --release``
                           on the results of ``signoff-17``, and ``make
                           integration-figures`` on the sign-off folder of
                           ``signoff-17`` (2026-12-25)
views-12       98ddad8     ``make views`` on release 1.0's final database,
                           which wrote the timing models anew as setup and
                           hold views, compared them with flat timing, and
                           checked the netlist with supplies on the kit's
                           models (2026-12-23)
=============  ==========  =====================================================

Commit 4f79d29 differs from 341c416 in the ECO script and the
specification, which no stage before the ECO reads, so every stage that
had run was up to date by content. Commit 2f675c6 adds only run records,
recorded figures, stage checksums, the layout picture and the README.
Synthesis, the floorplan and placement give the same results as in
release 1.1 (the stage checksums of both runs), so the outline, pins and
straps below are those of release 1.1 as well. Run
``views-12`` was made on release 1.0's layout and is cited only for the
method of the timing models and for the driver and load runs of section 10.

2. Outline and layers
=====================

The outline is a 3:2 rectangle whose north-east quarter, the notch, is left
to the band-2 channelizer. The origin is the south-west corner, and the
final database has the L itself as its die. The outline was fixed at RTL
freeze. The following table gives its figures.

============================  ==========================================  ==========
Figure                        Value                                       Run
============================  ==========================================  ==========
Rectangle                     3369.60 x 2245.32 um                        signoff-17
Notch                         (1684.80, 1122.66) to (3369.60, 2245.32)    signoff-17
L                             5.674 mm2                                   signoff-17
Banks                         8, 1.201 mm2                                signoff-17
Standard cells                109,816 instances, 1.793 mm2                signoff-17
Utilization over the L        52.76%                                      signoff-17
============================  ==========================================  ==========

Nothing of the block is drawn in the notch, and nothing of the GDS reaches
past the outline, because the rows and the supply straps stand in from the
outer edges (specification, section 12.1). The GDS was checked for shapes
in the notch and past the die on all 36 of its layers (``make
check-layout``, run ``signoff-17``), and ``make integration-figures`` found
no layer past any edge of the final GDS (run ``release-1.2``).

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
gives each group's place as built in run ``signoff-17`` (first and last pin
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
south, inside the rows' inset, over the whole height west of the notch and
up to the notch east of it. The following table gives the straps.

====  =========  =======  =======  ==============================  ======  ==========
Rail  Layer      Width    Pitch    Centres                         Count   Run
====  =========  =======  =======  ==============================  ======  ==========
VDD   TopMetal1  3.2 um   75 um    x = 56.73 um + k x 75 um         45      signoff-17
VSS   TopMetal1  3.2 um   75 um    x = 19.23 um + k x 75 um         45      signoff-17
====  =========  =======  =======  ==============================  ======  ==========

The abstract also marks the banks' Metal5 straps, 128 for each rail, as
shapes of the supply pins. The Metal1 rails are not pin shapes. The IR
figures below hold for a chip that connects at TopMetal1 only.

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
VDD   0.125%  1.50 mV   (1973.5, 930.4)         3%      4.2%                signoff-17
VSS   0.113%  1.36 mV   (2007.6, 926.5)         3%      3.8%                signoff-17
====  ======  ========  ======================  ======  ==================  ==========

The chip's grid may therefore drop up to 2.87% of the supply down to the
crossings. A chip grid with sparser TopMetal2 straps was not analysed.

4.3 Power
---------

The following table gives the power on the testbench's sustained workload
at the typical corner. The activity comes from a simulation without cell
delays, so glitch power is left out. The parts are the sign-off command's
power by instance, summed by ``make integration-figures``: the clock
network is the tree's buffers and loads and the 181 clock gates (43 of
them spares), the registers are the 11,858 flops (86 of them spares) and
the lockup latch with their clock pins, and the combinational logic
includes the repair and port buffers.

==========================  ==========  ===========
Part                        Power       Run
==========================  ==========  ===========
Clock network               31.68 mW    release-1.2
Registers                   29.24 mW    release-1.2
Combinational logic         20.54 mW    release-1.2
Banks                       3.13 mW     release-1.2
Total                       84.59 mW    release-1.2
Leakage, in the total       0.03 mW     release-1.2
==========================  ==========  ===========

5. Clocks and resets
====================

5.1 Clocks
----------

The two clocks are asynchronous in the functional mode. In the shift mode
the tester drives both from one source at 25 MHz. The following table gives
the clocks and the mean insertion delay from each clock pin to the block's
registers.

=============  ========  ========  ===========  =====================  ===========
Clock          Function  Shift     Uncertainty  Mean arrival at the    Run
                                   (setup)      registers, slow, typ,
                                                fast (ns)
=============  ========  ========  ===========  =====================  ===========
``clk``        8.68 ns   40 ns     0.26 ns      2.352, 1.543, 1.077    signoff-17
``ring_clk``   50 ns     40 ns     1.5 ns       1.001, 0.626, 0.404    signoff-17
=============  ========  ========  ===========  =====================  ===========

The hold uncertainty is 0.05 ns on both clocks. The port budgets of
section 6 count from these mean arrivals, not from the clock pins. The
chip's registers that talk to the block must therefore be clocked at the
block's mean arrival, which means that its tree reaches the block's clock
pin earlier by the delay in the table. The timing models in the views hold
that insertion delay and no source latency. The skew between the registers
on port paths was 0.210 ns at the slow corner (limit 0.5 ns), and the
clock slew at the registers at most 110.0 ps at the typical corner (run
``signoff-17``).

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
                          ignored until the reset ends. The ring keeps forwarding frames, a
                          register read or write is answered with status 0xE0 and not
                          executed, and an unknown command with 0xE1. Software must program
                          the block again after the reset.
``ring_rst_n``            The ring node is reset. ``ring_out_valid`` goes low and
                          ``ring_out_data`` to zero, and a frame in progress is dropped
                          without an answer. The streams keep flowing, and the registers
                          keep their values. A frame that starts in the first ring cycle
                          after the reset ends is taken normally.
========================  ===================================================================

A main reset is released only by ``clk`` edges, so with ``clk`` stopped since
power-up the main domain stays in reset after ``rst_n`` rises, and the ring
answers as in the ``rst_n`` row above. Outside a main reset, register access
needs ``clk`` running. A ring request while ``clk`` is stopped leaves the
crossing waiting for an acknowledge that never comes, and the node then drops
every frame until the next ring reset. The testbench run ``resets`` applies
each reset alone in mid-traffic and mid-transaction, with an access in the
first cycle after it ends. It starts with ``clk`` stopped from power-up,
where a read and a write must be answered 0xE0 and a frame for another node
forwarded, and the registers must read their reset values once ``clk``
runs. It passes on the RTL (run ``rtl-14``), and in gate-level simulation
of the synthesized and the final netlist of this layout from each of the
four memory starts (run ``signoff-17``, where all 22 gate-level items
passed). No run covers a ``clk`` stopped outside a main reset.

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

======================================  ===============  ===============  ===========
Ports                                   Setup (ns)       Hold (ns)        Run
======================================  ===============  ===============  ===========
``rx1_*``                               +2.193           +0.016           release-1.2
``rx2_*``                               +3.287           +0.089           release-1.2
``ref*``                                +2.334           +0.056           release-1.2
``out*``                                +1.157           +0.194           release-1.2
``ring_in_*``                           +24.752          +0.177           release-1.2
``ring_out_*``                          +27.410          +0.252           release-1.2
``scan_in``                             +2.261           +0.146           release-1.2
``scan_out``                            +2.285           +0.193           release-1.2
``rst_n`` (recovery)                    +3.871                            release-1.2
``ring_rst_n`` (recovery)               +5.980                            release-1.2
======================================  ===============  ===============  ===========

In the shift mode, where ``rst_n`` reaches every reset pin of the main
domain through the bypass, its worst recovery slack is +1.582 ns at the
slow corner (run ``signoff-17``). The figures of the table come from
``make integration-figures`` on the sign-off command's folder of run
``signoff-17``: its final database and its extraction of each corner, with
the functional constraints, one session a corner.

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

=====  =======  =====================  ==================  ==========
Chain  Flops    Domains, in order      Lockup latch        Run
=====  =======  =====================  ==================  ==========
0      1,472    ``clk``                                    signoff-17
1      1,472    ``clk``                                    signoff-17
2      1,472    ``clk``                                    signoff-17
3      1,472    ``clk``                                    signoff-17
4      1,471    ``clk``                                    signoff-17
5      1,471    ``clk``                                    signoff-17
6      1,471    ``clk``, ``ring_clk``  ``scan_lockup_6``   signoff-17
7      1,471    ``clk``                                    signoff-17
=====  =======  =====================  ==================  ==========

The chains hold 11,772 flops, every flop of the block except the 86 spare
flops (section 11). Chain 6 passes once from main-domain flops to
ring-domain flops, through the lockup latch, and ends on a ring-domain flop,
so ``scan_out[6]`` is timed against ``ring_clk`` in the shift mode. No chain
ends on the first stage of a synchronizer. The order of the flops in each
chain follows the placement and changes with every layout run, so test
patterns must be made from the final netlist of the release. The chain check
and a shift simulation through every chain passed on the final database and
netlist (``make check-scan``, run ``signoff-17``), and each fails on its
bad inputs (a skipped flop, a spare flop on a chain, a chain that ends on a
synchronizer's first stage, a missing lockup latch, ``test_mode`` low). No
test patterns were generated, and capture with ``test_mode`` high was not
timed.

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

==============================================  ================================================  ===========
Item                                            State                                             Run
==============================================  ================================================  ===========
Pin nets with antenna diodes inside the block   20 of 436 (20 diodes): 8 nets of ``ring_in``      release-1.2
                                                (8 diodes), 6 of ``ref1_ul`` (6), 2 of
                                                ``rx2_ul`` (2), ``rx2_dl``, ``test_mode``,
                                                ``rst_n`` and ``ring_rst_n`` (1 each)
Pin nets over the antenna limit                 none                                              signoff-17
Nets over the antenna limit                     none                                              signoff-17
==============================================  ================================================  ===========

The diodes were counted in the final database of run ``signoff-17`` by
``make integration-figures`` (run ``release-1.2``), and the limits were
checked by the sign-off command's antenna check. The chip's wire on a pin
net adds to the antenna ratio of the gate behind the pin, and no run has
checked that sum. The nets that cross the block's edge
must be checked in the chip's merged layout, or protected on the chip's
side.

10. Views
=========

The views are written from the final database by ``make views``, which
checks each as it is built, as given in the following table. The GDS view
has the same SHA-256 checksum as the GDS that sign-off read.

=================================  ======================================  ===============================================  ===========
View                               Contents                                Checks                                           Run
=================================  ======================================  ===============================================  ===========
``grodno_pimc.gds``                final layout                            DRC (the kit's main deck, 590 rules, 0           signoff-17
                                                                           markers), LVS clean, nothing in the notch,
                                                                           no withdrawn macro, and against the abstract:
                                                                           the die equals its size, all 436 signal pins
                                                                           lie at their places with their labels, and
                                                                           metal covers all 346 supply pin shapes
``grodno_pimc.lef``                abstract                                nothing outside the L or in the notch, nothing   signoff-17
                                                                           on TopMetal2, and against the GDS and the pin
                                                                           order view as above and below
``grodno_pimc.v``                  netlist without fill and decap cells    no withdrawn macro, read with each mode's view   signoff-17
                                                                           SDC without a warning, and its database passed
                                                                           equivalence to the synthesized netlist and
                                                                           gate-level simulation (22 of 22), but the file
                                                                           itself was not simulated
``grodno_pimc_pg.v``               netlist with supplies, all cells        elaborated with Icarus on the kit's cell and     signoff-17
                                                                           SRAM models: all 793,615 instances of 85
                                                                           cells, each supply pin on its rail
``grodno_pimc_CORNER.spef``        parasitics at slow, typ and fast        the kit's extraction, with capacitance times     signoff-17
                                                                           1.12 at slow and 0.88 at fast as in sign-off's
                                                                           corners, and not compared with sign-off's
                                                                           files
``grodno_pimc_CORNER.lib``         timing models for setup, functional     compared with flat timing at every data port,    signoff-17
                                   mode                                    as below
``grodno_pimc_CORNER_hold.lib``    timing models for hold, functional      as above                                         signoff-17
                                   mode
``grodno_pimc_MODE.sdc``           constraints of ``func`` and ``shift``,  each read back in a new timing session with      signoff-17
                                   one file each                           the view netlist and slow parasitics: no
                                                                           warning, both clocks, no unconstrained
                                                                           endpoint, no path of the build machine and no
                                                                           file sourced, and in ``func`` setup +0.190 ns
                                                                           and hold +0.111 ns at the slow corner, as
                                                                           sign-off gives there
``grodno_pimc_pins.txt``           pin order                               every pin at its place in the abstract, and      signoff-17
                                                                           equal at sign-off to the committed copy
memory-list script                 the kit's memory list without the       no withdrawn macro in the synthesized netlist    signoff-17
                                   1024x64 macro                           or the GDS
=================================  ======================================  ===============================================  ===========

The views' constraints give the mean clock arrival at each corner in
their header, 2.352, 1.543 and 1.077 ns at the slow, typical and fast
corners for ``clk``, equal to sign-off's within 1 ps (run ``signoff-17``).
The constraints leave the clocks ideal, as the block's own do, so a timing
session that reads them must propagate the clocks.

Each corner's timing model is written by ``write_timing_model`` and then
fitted, because that command leaves out the constraints' derates, counts
an input's driving cell into that input's setup and hold arcs, and gives
each clock-to-output arc the value of its latest path only. The model is
written without drivers, and ``scripts/model_fit.py`` moves the setup and
hold arcs of each data port by the model's slack less flat slack, so that
they carry the block's 5% derates and the port's own wire as the
specification's driver (``sg13g2_buf_2``) sees it. The hold view is the
setup view with each clock-to-output arc moved to its earliest path. A
chip session reads the setup view with ``read_liberty -max`` and the hold
view with ``read_liberty -min``, and sets its own 5% derates on cells and
nets, which act on the models' delay arcs. The setup and hold arcs already
hold the block's derates, so the chip must not derate checks
(``-cell_check``).

``make views`` compares both views of each corner with flat timing of the
final database with the views' parasitics, and fails when any data port's
setup or hold slack, for a rising or a falling edge, is more than 20 ps
above flat slack or more than 0.1 ns below it. Both sides are timed in the
functional mode from the clock pins, with every port delay 0, a
``sg13g2_buf_2`` on each input, 15 fF on each output, and the derates of
the views' constraints. The method was set up in run ``views-12``. The
following table gives the largest difference, model less flat, over the
data ports of each direction on the views of run ``signoff-17``, as
``make integration-figures`` compared them again in run ``release-1.2``.
``make views`` in run ``signoff-17`` gave the same figures. A positive
figure means that the model is optimistic.

=======  ============  ============  =============  =============
Corner   Input setup   Input hold    Output setup   Output hold
=======  ============  ============  =============  =============
slow     +0.000 ns     +0.000 ns     +0.004 ns      +0.000 ns
typ      +0.000 ns     +0.000 ns     +0.004 ns      +0.000 ns
fast     +0.000 ns     +0.000 ns     +0.003 ns      +0.000 ns
=======  ============  ============  =============  =============

The input arcs and the hold view's clock-to-output arcs are set from this
flat timing, so they agree with it at the specification's driver and load
by construction. The setup view's clock-to-output arcs are as
``write_timing_model`` wrote them. The fit holds for another driver only as
far as the port's wire inside the block allows, and some inputs have long
ones (0.42 pF on ``rx2_ul_tdata[28]`` in release 1.0's layout, run
``views-12``). With a ``sg13g2_buf_8`` on every input, release 1.0's views
were optimistic for hold by up to 0.121 ns at the slow corner
(``rx2_ul_tdata[24]``) and 0.021 ns at the fast corner, and pessimistic
for setup by up to 0.133 ns. With 60 fF on every output they stayed within
the limits at the slow corner, optimistic for output setup by up to 14 ps
(``ring_out_data[5]``). These runs were made with ``MODEL_DRIVER`` and
``MODEL_LOAD`` of ``scripts/model_slack.tcl`` on the views of run
``views-12`` and were not repeated on the views of release 1.1 or 1.2. A chip that
drives the inputs with other cells must time hold at them with the netlist
and parasitics.

The scan, reset and mode pins (``scan_in``, ``scan_out``, ``rst_n``,
``ring_rst_n``, ``scan_en``, ``test_mode``) keep the arcs that
``write_timing_model`` wrote, without the derates, and are not compared.

11. Spare cells
===============

Release 1.1 holds 43 clusters of spare cells, placed in the floorplan for
metal-only changes, 1,333 cells and 17,866 um2 in all (1% of release 1.0's
standard-cell area, from which they were sized). Release 1.0 and its views
have none. Each cluster holds two ``sg13g2_sdfrbpq_1`` scan flops with
reset, one ``sg13g2_slgcp_1`` clock gate, two each of ``sg13g2_mux2_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_4`` and ``sg13g2_o21ai_1``, and four each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``, with seven
``sg13g2_tielo`` and one ``sg13g2_tiehi`` cell that hold their inputs. The
following table gives the clusters by unit.

================  ========
Unit              Clusters
================  ========
MAC lane 0        6
MAC lane 1        6
MAC lane 2        5
MAC lane 3        5
basis generator   5
cancel stage      4
RLS engine        11
ring node         1
================  ========

Every input of a spare cell is tied low, except RESET_B of the flops, which
is tied high, and the flops' CLK, which is on ``clk`` and so on the clock
tree. Every output is open. The flops are off the scan chains. ``make
views`` writes ``grodno_pimc_spares.txt`` beside the other views, with each
spare's instance, cell, lower-left corner, orientation and unit, and fails
unless every spare of the site table is present, where the floorplan put it,
and with its outputs open.

A fix in metal only takes spares from the cluster of the unit that it
changes. Each input that the fix uses is taken off its tie cell and wired to
its new net, and the output is wired to its loads, so that no cell is added,
moved or removed. A spare clock gate needs a clock net on CLK. The spare
list's check fails on a used spare, so the fix must change the site table
or the check with it.

The figures of this section are those of the spare list of run
``signoff-17``, whose check passed with all 1,333 spares in 43 clusters.
That run took the spares through routing and the whole sign-off, and its
chain check (``make check-scan``) found the 86 spare flops off the chains
with their scan enables tied low.

12. What was run and what was not
=================================

Run ``signoff-17`` ran every check of the sign-off command on the final
database (SIGNOFF PASS, 30 passed) and the project's own checks after them
(``make signoff``), and all passed. The pending list is empty. Setup passed
at every corner in both modes with +0.190 ns at worst (slow corner), and
hold with +0.003 ns at worst (fast corner). Run ``release-1.2`` ran the
sign-off command's checks again on the same results with the release's
bars, and gave SIGNOFF PASS with 31 checks passing.
The following were not run:

- timing of the block in the chip, flat or with the views
- the chip's IR drop with the block's grid
- an antenna check of the nets that cross the block's edge
- the kit's extra DRC rules, which a release of over 10,000 cells leaves
  out, and the density rules (the block has no metal fill)
- a comparison of the views' parasitics file by file with sign-off's
- release 1.2's timing models with input drivers other than
  ``sg13g2_buf_2`` or output loads other than 15 fF (release 1.0's were
  tried with ``sg13g2_buf_8`` and 60 fF, section 10)
- a comparison with flat timing of the models' arcs at the scan, reset and
  mode pins
- test pattern generation and capture timing
- a stopped ``clk`` during register access, and a ring master that breaks
  the one-frame rule
