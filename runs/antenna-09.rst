.. ============================================================================
.. antenna-09.rst : the antenna at a bank write-data pin
.. ============================================================================

=====================================================
Run antenna-09: the antenna at a bank write-data pin
=====================================================

1. Finding
==========

Runs ``route-08`` (8 threads) and ``signoff-08`` (14 threads) both end
their route stage with one antenna violation, on ``net41316`` at
``u_history2.u_mem_pair.u_bank0.u_sram/A_DIN[52]``: a cumulative Metal2
ratio of 717.10 against 200. The bank's LEF gives that pin a gate area of
0.20085 um2, so the piece carries about 144 um2 of Metal2. The router's
check sees the violation; its diodes do not mend it.

The two banks of the band-2 history pair face each other across the south
arm. Bank 0 is mirrored at y = 0 with its pins on its top edge (y = 191.34
um), bank 1 stands at y = 931.32 um with its pins on its bottom edge, and
both share the write data. The wire of ``net41316`` on ``route-08``'s
database, read with the database's wire paths, is as follows:

- a vertical Metal2 trunk at x = 3240.96 um from y = 200.66 to 909.82 um
  (709 um);
- bank 0's pin joined to the trunk on Metal2 by a 9.7 um jog, bank 1's pin
  joined to it through Metal3;
- the driver ``place41317`` (``sg13g2_buf_4`` at (3219.8, 223.0)) and both
  diodes, ``ANTENNA_382`` beside bank 0's pin and ``ANTENNA_416`` beside
  bank 1's, joined to the trunk only through Metal3.

While Metal3 is not yet made, bank 0's gate therefore sees the whole trunk
with no diffusion. The diodes cannot stand next to the pin, since the rows
are cut 20 um around each bank, and the router reaches the one beside the
trunk from above.

2. Trials
=========

Each trial reads ``route-08``'s filled database, removes the fillers as the
ECO does, and runs one antenna round on four threads in a scratch session.

================================================  ==========================  ==================
Trial                                             ``net41316`` after          ``_038890_`` after
================================================  ==========================  ==================
A: the ECO's round (``repair_antennas`` with the  717.10, unchanged           mended
flow's margin, 3 diodes, every net with a new
diode routed afresh)
B: as A, with the two nets also routed again      717.10, unchanged           mended
globally (incremental global route)
================================================  ==========================  ==================

Neither a fresh detailed route nor a fresh global route changes the
geometry: the router lays the same trunk and reaches the diodes from
Metal3 again. The ECO's antenna rounds, which are trial A, therefore
cannot mend this net, and a closure that judges antennas runs a second
pass for nothing.

A third trial (C) buffers the pin instead: an ``sg13g2_buf_4`` placed 25 um
beyond the bank's edge drives bank 0's pin alone, so that pin's net is a
short stub and the trunk ends on a standard-cell input, where a diode can
stand in the row beside it. Both nets were routed again globally and in
detail.

================================================  ==========================  ==================
Trial                                             ``net41316`` after          Router markers
================================================  ==========================  ==================
C: pin buffer, both nets routed again             no violation                0
================================================  ==========================  ==================

After trial C only ``_038890_`` was left, which trials A and B show the
antenna round mends; that round had not finished when this record was
written.

3. What is open
===============

The pin buffer mends the bank-pin antenna in the one case tried. It is not
in the flow yet: the ECO would have to add it ahead of its timing repair, so
that the 0.1 to 0.15 ns that the buffer adds on the bank's write data is
timed, and no trial has timed it.
