.. ============================================================================
.. place-03.rst : placement after the first control fixes
.. ============================================================================

==============================================
Run place-03: control registered near its use
==============================================

1. Change
=========

The RTL of commit 85962f1 registers and replicates ``enable``, the flush, the
lock state and the configuration fields inside each consuming unit, keeps
the lock decision off the lane arithmetic, registers the snapshot and weight
multiplexers toward the RLS engine, and splits the frame-index increment.
The flow and outline are those of place-02. The run is the placement step of
``make ci`` in a clean clone (eight threads, 44 minutes for the whole CI
job, of which 11 min synthesis and 25 min placement).

2. Result
=========

The following table compares the run with place-02.

==========================  ============  ============
Figure                      place-02      place-03
==========================  ============  ============
Setup WNS, slow (ns)        -3.594        -2.572
Setup TNS, slow (ns)        -452.5        -171.5
Violating endpoints         699           382
Hold WNS, fast (ns)         -0.268        -0.278
Placed cell area (mm2)      1.547         1.539
Utilization over the L      50.42%        50.27%
==========================  ============  ============

The register-file paths are gone. What is left starts in lane 3::

    PATH -2.572 u_lane3.at_edge[6]$_DFF_PN0_/Q -> u_lane0.g_three.data_total[16]$_DFF_P_/D

==================================  =========  ==========
Start to end                        Endpoints  Worst (ns)
==================================  =========  ==========
``u_lane3`` to ``u_basis``          274        -1.078
``u_lane3`` to lanes                107        -2.572
``u_lane1`` to lanes                1          -0.158
==================================  =========  ==========

Lane 3's slot decode (``at_edge``) is shared by the four lanes and the basis
generator, so one flop drives operand selection across the south arm. The
next change gives each lane and the basis generator its own slot decode and
splits each product into two registered partial products.

3. Not run
==========

Global route, clock tree and routing were not run on this database.
