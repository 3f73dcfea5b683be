.. ============================================================================
.. repeat-12.rst : where two builds of the same commit part
.. ============================================================================

=======================================================
Run repeat-12: where two builds of the same commit part
=======================================================

1. Two machines
===============

``make signoff`` from a clean checkout of 765e85f on another machine of
the pool failed the record check (release 1.0 record, section 6). That
rebuild gave the first 20 digits of the SHA-1 of each stage's result. They
are compared in the following table with ``signoff-11``, built on this
machine from 0c36061, whose stages up to the final database read the same
files.

================================  ======================  ======================
Stage result                      Other machine           ``signoff-11``
================================  ======================  ======================
``base/1_2_yosys.v``              d943cd1fc28e9178f922    d943cd1fc28e9178f922
``base/1_synth.odb``              5a9086218641e7a572f1    5a9086218641e7a572f1
``base/2_1_floorplan.odb``        18a782b84578d322920b    18a782b84578d322920b
``base/2_4_floorplan_pdn.odb``    1a4c115d0cb10bc28c1e    1a4c115d0cb10bc28c1e
``base/3_3_place_gp.odb``         8f27da03c99410855286    8f27da03c99410855286
``base/3_4_place_resized.odb``    93de32a6290160c1be94    93de32a6290160c1be94
``base/3_5_place_dp.odb``         0acd1dc629728de92699    0acd1dc629728de92699
``base/4_1_cts.odb``              61bf88391cfacd551ca5    4029a7d8f8bd6c3e81a9
``base/5_1_grt.odb``              06d527059e035df4cad4    3909c3c6e97781a42834
================================  ======================  ======================

The last CI build of 765e85f, on eight threads, gave the same checksums as
both up to detailed placement. Synthesis, the floorplan and placement
therefore repeat across the two processors (one with AVX-512, one without)
and across eight and 14 threads, and the builds part in the clock-tree
stage.

2. The clock-tree stage on one machine
======================================

``make cts`` was run from ``signoff-11``'s placement in three checkouts at
once on this machine, at 14 threads. The three databases had three
checksums (``c6cb532aafcf395fefaa``, ``f76df5c874880345843e``,
``1eaa20f2990cb5d718af``), and an earlier pair differed as well. The stage
is not repeatable on one machine, so the machine is not the cause. The DEF
written from each was byte for byte the same, and equal to
``signoff-11``'s. The Verilog written from each differed only in the order
of the ``wire`` lines of 32 nets, ``net46214`` to ``net46245``, which
follows the nets' database ids. Those nets are made by the design repair at
the end of the scan stitching (``Design repair added 40 cells``).

The stage was then cut into parts by saving the database between steps.
From a saved database, the stage's own steps after the tree builder
(``flow/post_cts.tcl``) gave one checksum in six runs, at 14 and at one
thread, with and without address randomization (``setarch -R``). The stitching and
the tree builder, run three times in one session each, gave two equal
databases and a third that differed already after ``clock_tree_synthesis``.

The cause is in the scan stitching. Before the design repair, it destroys
the buffers and tie cells left without loads and their nets, and it took
those nets from ``lsort -unique`` of their handles. A handle's text holds
the object's memory address, so the order changed with the addresses from
run to run. The database hands out the ids of destroyed nets to the next
nets made, so the repair's 42 new nets took other ids in each run, while
their names and connections stayed the same. Later steps that walk nets in
id order, such as the routers, then see another order. Commit 6f91a77
takes the nets in the order of their names.

The following table gives the clock-tree stage's checksums before and
after the change, three runs at once each, from the same placement.

==============================  ===================================  ====================
Part                            Before                               After
==============================  ===================================  ====================
Stitching and tree builder      2 of 3 equal                         3 of 3 equal
Whole stage (``make cts``)      3 different                          3 of 3 equal,
                                                                     c7d1dfff795227ad7274
==============================  ===================================  ====================

3. Global routing
=================

``make grt`` was run twice at once at 14 threads from one clock-tree
database. The two logs are equal line for line, and so are the DEF, the
Verilog and the routing guides written from the two databases, but the
database files differ (``2b758f57ab7d49cabcfc`` and
``5f77be4940c71165b765``, of different sizes). The preferred access
points of every pin lie at the same places in both, and 358 of them,
nearly all on the antenna diodes that the stage inserts, have other ids.
The stage's pin access and its antenna repair run on 14 threads and number
the access points in the order that the threads finish.

Detailed routing was then run for its first two iterations (``detailed_route
-droute_end_iter 1``, seven threads each) from each of the two databases.
Both logs gave the same violation counts at every step (28,296 after the
first iteration), and the two DEFs written after it were byte for byte the
same (``d90496a236f52c3df12a``). The access points' ids do not reach the
router's result, so this difference was left as it is.

4. The new layout
=================

The layout with the rows inset and the spare cells (commit 4b00fe9's
floorplan and placement) was placed at eight threads in one build and at
14 threads in another. Every stage up to detailed placement gave the same
checksum in both, and those are the ones recorded in
``runs/stage_checksums.txt``.

5. Candidates ruled out
=======================

- Processor features: the stages up to detailed placement, some of them
  threaded, repeat across the two processors.
- The machine's core count: every stage gets ``NUM_CORES``, and the flow's
  default of ``nproc`` is never reached. ``make signoff`` pins 14.
- A time limit: no stage's log shows one that was reached.

6. Not done
===========

A whole detailed routing and the ECO passes were not repeated, because
one detailed routing takes about 1 h 30 min on 14 threads here.
``runs/stage_checksums.txt`` holds each stage's checksum from the run that
recorded it, and ``make check-repeat`` compares a build with it (CI on the
stages up to detailed placement, ``make signoff`` on every stage), so the
next build on another machine shows the first stage that parts.
