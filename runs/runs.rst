.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

==================
Grodno-PIMC runs
==================

Every run that decided something is listed below, with the stage it reached
and its figures. WNS and TNS are setup at the slow corner (1.08 V, 125 C) with
5% OCV and 0.26 ns uncertainty, hold is at the fast corner, and area is the
standard-cell area without the eight banks (1.201 mm2). Figures before the
clock tree use ideal clocks and placement parasitics, and DRC counts the
detailed router's markers. Each run has a record in this folder.

===========  ==========  ==============  ========  =========  =========  ========  =====  ===========  =======================================
Run          Date        Stage reached   WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area (mm2)   Record
===========  ==========  ==============  ========  =========  =========  ========  =====  ===========  =======================================
place-01     2026-12-20  placement       -0.913    -63.3      -0.227     not run   not    0.39         stand-in netlist of the ports and banks
                                                                                   run                 (flow bring-up only, see place-02)
place-02     2026-12-20  placement       -3.594    -452.5     -0.268     0         not    1.547        place-02.rst
                                                                                   run
place-03     2026-12-20  placement       -2.572    -171.5     -0.278     not run   not    1.539        place-03.rst
                                                                                   run
place-04     2026-12-20  placement       -1.490    -92.2      -0.274     not run   not    1.545        place-04.rst
                                                                                   run
place-05     2026-12-20  placement       -0.031    -0.031     -0.267     not run   not    1.569        place-05.rst (after setup repair;
                                                                                   run                 -0.870 and -27.0 before it)
route-01     2026-12-20  detailed route  -0.752    -4.6       +0.030     0         1      1.761        route-01.rst (flow timing at global
                         (not written)                                                                 route; the routed database was not
                                                                                                       written, see the record)
signoff-01   2026-12-20  sign-off        -1.794    -61.3      -0.098     0         2      1.769        signoff-01.rst (sign-off's figures;
                                                                                                       the ECO's repair was not routed)
signoff-02   2026-12-20  sign-off of     -1.945    -31.6      -0.014     0         0      1.772        signoff-02.rst (ECO on signoff-01's
                         the ECO                                                                       database; its new nets had no
                                                                                                       parasitics)
signoff-03   2026-12-20  sign-off        -0.564    -5.45      -0.120     0         0      1.763        signoff-03.rst (clean checkout in one
                                                                                                       go, fitted parasitics)
eco-03       2026-12-21  sign-off of     -0.272    -2.00      -0.010     0         0      not          signoff-03.rst, section 4 (ECO on
                         the ECO                                                           measured    signoff-03's database; slack,
                         (partial)                                                                     electrical, clocks, antenna and
                                                                                                       routing only)
grt-04       2026-12-21  global route    -0.047    -0.1       +0.007     0         not    not          grt-04.rst (tree-step clock mends from
                                                                                   run    measured     signoff-03's placement; no register
                                                                                                       clock pin over 150 ps, estimated)
eco-04t      2026-12-21  sign-off of     -0.213    -0.84      -0.004     0         0      not          eco-04.rst (second ECO pass, timing
                         the ECO                                                           measured    only; signoff-04t, whole run)
eco-04       2026-12-21  sign-off of     -0.222    -0.63      -0.276     0         0      1.774        eco-04.rst (second ECO pass with the
                         the ECO                                                                       clock mends; signoff-04, killed by
                                                                                                       the machine's memory after 23 checks)
eco-05       2026-12-21  sign-off of     -0.201    -0.56      -0.047     0         0      not          eco-04.rst, section 4 (third pass,
                         the ECO                                                           measured    timing only, on eco-04; slack, clocks
                         (partial)                                                                     and electrical only; clocks pass)
eco-06       2026-12-21  sign-off of     +0.041    0          -0.059     0         0      not          eco-06.rst (fourth pass, on eco-05,
                         the ECO                                                           measured    weak drivers buffered; slack, clocks
                         (partial)                                                                     and electrical only)
signoff-07   2026-12-21  sign-off        -0.396    -0.53      +0.032     0         0      1.775        signoff-07.rst (clean checkout with
                                                                                                       both ECO passes, 14 threads; shift
                                                                                                       recovery -0.161, 2 antenna nets,
                                                                                                       1 capacitance miss)
units-01     2026-12-21  synthesis,      not run   not run    not run    not run   not    not          units-01.rst (cell counts by unit at
                         modules kept                                                run    placed       the first synthesis and at freeze)
eco-07       2026-12-21  analysis of     -0.114    -0.114     not run    not run   not    not          eco-07.rst (the ECO's view of
                         signoff-07's                                              run    measured     signoff-07's eco2: the extraction of
                         eco2                                                                          eco and placement estimates on the
                                                                                                       226 nets the pass made or changed)
grt-08       2026-12-21  global route    -0.031    -0.0       -0.035     0         not    not          grt-08.rst (balanced trees on the 71
                                                                                   run    measured     nets of over 64 sinks in place of the
                                                                                                       placer's chains; flow's figures)
eco-08       2026-12-22  sign-off of     -0.059    -0.06      -0.081     0         0      not          eco-08.rst (revised ECO pass on
                         the ECO                                                           measured    signoff-07's base; slack, electrical,
                         (partial)                                                                     antenna and clocks; electrical,
                                                                                                       antenna and clocks pass)
route-08     2026-12-22  sign-off of     -2.355    -52.7      -0.033     0         0      not          route-08.rst (grt-08's base routed,
                         the base                                                          measured    before any ECO pass; shift recovery
                         (partial)                                                                     and clocks pass, 2 antenna nets,
                                                                                                       12 slew and 4 capacitance pins)
clock-09     2026-12-22  global route    +0.006    0          +0.046     0         not    not          clock-09.rst (skew of route-08 by region
                                                                                   run    measured     and on the worst paths; 200 um buffer
                                                                                                       pitch, common root and branch balance:
                                                                                                       spread 0.80 to 0.44 ns; flow's figures)
signoff-08   2026-12-22  ECO pass 1,     -2.487    -56.8      -0.116     0         32     not          signoff-08.rst (clean checkout of the
                         stopped                                                          measured     new flow, 14 threads; base routed to 0
                                                                                                       markers, 1 antenna net at a bank pin;
                                                                                                       the ECO's routing left 32 markers;
                                                                                                       ECO start figures; no sign-off)
antenna-09   2026-12-22  antenna trial   not run   not run    not run    not run   not    not          antenna-09.rst (the bank write-data
                         on route-08                                               run    measured     pin: a Metal2 trunk that the antenna
                                                                                                       round keeps; a pin buffer mends it)
signoff-10   2026-12-22  make signoff,   +0.222    0          +0.006     0         0      not          signoff-10.rst (clean checkout of
                         eco2                                                             measured     b2708d3 with the clock-09 tree, 2 h
                                                                                                       46 min; slack and antenna pass; 2
                                                                                                       capacitance pins open)
signoff-11   2026-12-22  make signoff,   +0.205    0          +0.024     0         0      1.778        signoff-11.rst (clean checkout of
                         eco2                                                                          0c36061 with the ECO's capacitance
                                                                                                       step; SIGNOFF PASS, 30 checks; 5 h
                                                                                                       30 min to the verdict, slower machine)
release-01   2026-12-23  --release on    +0.205    0          +0.024     0         0      1.778        release-1.0.rst (1bba6f0, first
                         signoff-11                                                                    --release run: SIGNOFF PASS, 31
                                                                                                       checks, 47 min)
release-1.0  2026-12-23  --release on    +0.205    0          +0.024     0         0      1.778        release-1.0.rst (5e005dc, views
                         signoff-11                                                                    checked again: SIGNOFF PASS,
                                                                                                       31 checks, 56 min)
spare-01     2026-12-23  clock tree      +0.088    0.0        not        not run   not    1.616        spare-01.rst (spare cells on release
                                                              measured             run    (placed)     1.0's netlist through the tree; the
                                                                                                       first placement and tree attempts
                                                                                                       stopped, see the record)
views-12     2026-12-23  make views on   not run   not run    not run    not run   not    not run      views-12.rst (98ddad8, setup and hold
                         release-1.0                                               run                 timing models within 20 ps of flat
                                                                                                       timing; netlist with supplies
                                                                                                       elaborated)
clock-10     2026-12-23  global route    +0.006    0          +0.046     0         not    not          clock-10.rst (release 1.0 on its
                         (release flow)                                            run    measured     sign-off extraction: latest register
                                                                                                       3.733 ns, spread 0.616 ns slow and
                                                                                                       0.327 ns fast; the release flow again
                                                                                                       at global route)
clock-11     2026-12-23  global route    +0.030    0          +0.050     0         not    not          clock-11.rst (root buffer at the clk
                                                                                   run    measured     port: latest register 3.931 to 3.487
                                                                                                       ns at global route)
clock-12     2026-12-23  global route    +0.023    0          +0.011     0         not    not          clock-11.rst (buffer pitch 400 um:
                                                                                   run    measured     latest register 3.158 ns, 443 hold
                                                                                                       buffers in the tree step)
clock-13     2026-12-23  global route    +0.041    0          +0.050     0         not    not          clock-11.rst (gate clusters within
                                                                                   run    measured     200 um: latest register 2.821 ns,
                                                                                                       spread 0.645 and 0.435 ns at global
                                                                                                       route; 246 hold buffers; kept)
repeat-12    2026-12-23  clock tree and  not run   not run    not run    not run   not    not run      repeat-12.rst (where two builds part:
                         global route                                              run                 the scan stitching's handle order made
                         (repeats)                                                                     the clock-tree stage differ on every
                                                                                                       run; fixed in 6f91a77)
grt-13       2026-12-23  global route    -0.648    -2.1       +0.050     0         not    not          grt-13.rst (rows inset, spare cells,
                                                                                   run    measured     release 1.0's tree)
repeat-14    2026-12-23  placement       not run   not run    not run    not run   not    not run      repeat-14.rst (c5384b4 on an AMD EPYC:
                         (repeats)                                                 run                 7 of 7 stage checksums equal the Intel
                                                                                                       Xeon record)
grt-14       2026-12-24  global route    not run   not run    not run    685 to 0  not    not          grt-14.rst (mended RTL: the channel
                         (first route)                                   gcells    run    measured     mouth between correlation-store banks
                                                                                                       0 and 1 overflowed with any tree;
                                                                                                       Metal3 0.35, Metal5 0.10 and plain
                                                                                                       clock nets route it)
rtl-14       2026-12-24  RTL and bench   not run   not run    not run    not run   not    not run      rtl-14.rst (two RTL mends, the bench
                                                                                   run                 phases that catch them; bench 15 of
                                                                                                       15, mutants 27 of 30 and 19 of 20)
signoff-14   2026-12-24  sign-off        +0.126    0.0        -0.057     0         0      1.825        signoff-14.rst (mended RTL, new layout;
                                                                                                       FAIL on crossings, slack, clocks,
                                                                                                       electrical, rebuilt)
signoff-15   2026-12-24  sign-off        +0.219    0.0        +0.007     0         0      1.811        signoff-15.rst (bank pin buffers in the
                                                                                                       ECO; SIGNOFF PASS, 30 passed; every
                                                                                                       own check passed)
release-1.1  2026-12-24  --release on    +0.219    0.0        +0.007     0         0      1.811        release-1.1.rst (52cdd3e; SIGNOFF PASS,
                         signoff-15                                                                    31 passed)
clock-14     2026-12-24  global route    not run   not run    not run    0         not    not          clock-14.rst (release 1.1's spread set
                         (experiments)                                             run    measured     by gates across banks; gate copies and
                                                                                                       a balance on the global route: 0.611 ns
                                                                                                       at global route; make clock-report
                                                                                                       fails on release 1.1)
signoff-16   2026-12-24  sign-off        +0.166    0.0        +0.005     0         0      1.800        signoff-16.rst (61e11f7; FAIL on
                                                                                                       electrical, clock-report; spread 0.653/0.324 ns
                                                                                                       on the base's extraction, 0.681/0.368
                                                                                                       after the first pass's clock edits,
                                                                                                       0.700/0.371 final; a second build equal
                                                                                                       through the second ECO pass)
clock-17     2026-12-24  ECO pass        +0.057    0.0        +0.016     not run   0      not          clock-17.rst (signoff-16's base; window
                         (test)                                                           measured     balance on the extraction: spread
                                                                                                       0.515/0.238 ns, latest register
                                                                                                       2.776 ns; bank inputs buffered;
                                                                                                       electrical failed on diode-counted
                                                                                                       fanout splits, then mended)
signoff-17   2026-12-24  sign-off        +0.190    0.0        +0.003     0         0      1.793        signoff-17.rst (341c416, 4f79d29; PASS,
                                                                                                       30 passed; one ECO pass; spread
                                                                                                       0.423/0.232 ns, latest register
                                                                                                       2.672 ns)
release-1.2  2026-12-25  --release on    +0.190    0.0        +0.003     0         0      1.793        release-1.2.rst (2f675c6; SIGNOFF PASS,
                         signoff-17                                                                    31 passed)
repeat-17    2026-12-25  sign-off        +0.190    0.0        +0.003     0         0      1.793        repeat-17.rst (second clean build of
                         (repeats)                                                                     signoff-17: SIGNOFF PASS, record 19 of
                                                                                                       19, check-repeat 13 of 13)
===========  ==========  ==============  ========  =========  =========  ========  =====  ===========  =======================================
