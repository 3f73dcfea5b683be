.. ============================================================================
.. repeat-14.rst : placement of one commit on two processors
.. ============================================================================

========================================================
Run repeat-14: placement of one commit on two processors
========================================================

1. Run
======

Commit c5384b4 was built from a clean checkout with an empty build folder
through detailed placement (``make place NUM_CORES=8``, 9 min 27 s of
placement) on a machine of the pool with an AMD EPYC processor and 15
cores. ``runs/stage_checksums.txt`` at that commit was recorded in run
``grt-13`` on an Intel Xeon at 2.00 GHz with 15 cores. ``make
check-repeat`` compares the first 20 digits of each stage file's SHA-1.

2. Result
=========

Every stage up to detailed placement gave the recorded checksum, as the
following table shows.

================================  ======================  ===========
Stage result                      Checksum                Recorded
================================  ======================  ===========
``base/1_2_yosys.v``              d943cd1fc28e9178f922    equal
``base/1_synth.odb``              5a9086218641e7a572f1    equal
``base/2_1_floorplan.odb``        a1867a0a8aa3877d7f1e    equal
``base/2_4_floorplan_pdn.odb``    92e7c32f5449e635c330    equal
``base/3_3_place_gp.odb``         cdc948dd17f56603ac28    equal
``base/3_4_place_resized.odb``    eb97b86f25544bf80a2d    equal
``base/3_5_place_dp.odb``         77dba59712185c32506b    equal
================================  ======================  ===========

Synthesis, the floorplan, the spare cells and placement therefore repeat
across the two vendors' processors at eight threads.

3. Stage checksums from global routing on
=========================================

Two global routings of one database gave equal DEF, Verilog and guides
but other database bytes (run ``repeat-12``), because the router's threads
number the pin access points in the order that they finish. The GDS holds
the time at which it was written. Neither could give the same checksum in
two builds, so ``scripts/stage_checksums.py`` now takes the databases from
global routing on as the DEF that OpenROAD writes from them, and each GDS
with its BGNLIB and BGNSTR dates cleared. A DEF written twice from one
placed database gave one checksum (``c5c6899b68c610f9a3dc``), and two GDS
of one layout written two seconds apart gave one checksum without their
dates and two with them.

4. Two clean builds of the mended RTL
=====================================

Commits 354cf66 and ea2feb2 give the flow the same inputs up to the clock
tree. Each was built from a clean checkout with an empty build folder by
``make signoff`` at 14 threads on the AMD machine, 90 minutes apart (the
first stopped in global routing, see run ``grt-14``). Their results were
equal at every stage up to the tree, ``4_1_cts.odb`` included
(``3118969754ff21f2ac5f``), which is the stage where the two machines of
release 1.0's rebuild parted. ``runs/stage_checksums.txt`` now holds the
second build's checksums up to global routing.

5. Not done
===========

The clock-tree stage, routing and the ECO passes of this commit were not
built on the second machine, since no checksum of them was recorded on
the first. Whether a whole ``make signoff`` repeats on two machines is
still open. The checksums that the release run records are compared by CI
(up to detailed placement) and by each later ``make signoff`` (every
stage).
