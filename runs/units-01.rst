.. ============================================================================
.. units-01.rst : cell counts by unit at the first synthesis and at freeze
.. ============================================================================

=================================================
Run units-01: cell counts by unit
=================================================

1. Run
======

The flow's synthesis ran twice with every module kept
(``make synth NUM_CORES=3 SYNTH_HIERARCHICAL=1``), with the flow and
constraints of commit 917c68d. The first run took the checkout's RTL, frozen
at 9ecf7e5. The second took the RTL of commit 3053eb3, the last change to the RTL
before run ``place-02`` was recorded, in a build folder of its own. Yosys
took 2 min 50 s and 3 min 16 s. The counts were summed from Yosys's
statistics by module, with each module instance given to the unit of its
path. Logic cells are the standard cells other than buffers and tie cells,
before scan.

2. Result
=========

The counts by unit are given in the specification (Grodno-PIMC cross-band
PIM canceller, section 11.1). The largest module is a lane::

    === gp_mac_lane$grodno_pimc.u_lane0 ===
         9319 1.37E+05 cells
         1249 6.12E+04   sg13g2_dfrbpq_1
          884 1.28E+04   sg13g2_xnor2_1

Kept modules are not optimized across their boundaries, so the sums lie
above the flow's flat counts, as the following table shows.

==============================  ======================  ======================
Figure                          RTL of 3053eb3          RTL of 9ecf7e5
==============================  ======================  ======================
Logic cells, modules kept       84,445                  87,769
Flops, modules kept             11,028                  11,822
Buffers, modules kept           5,283                   5,230
Logic cells, flat               78,700 (``place-02``)   82,426 (``signoff-07``)
Sum over the flat count         +7.3%                   +6.5%
==============================  ======================  ======================

The unit table of run ``place-02`` came from a synthesis by another method.
Its units sum to 60,828 cells against the flat 78,700, so it cannot be
compared with these counts unit by unit.

3. Not run
==========

Neither netlist was placed. The RTL of 3053eb3 was not synthesized flat with
this flow, so its flat count is the one that run ``place-02`` recorded.
