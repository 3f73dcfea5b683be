.. ============================================================================
.. place-05.rst : placement with the pipelined RLS store and setup repair
.. ============================================================================

======================================================
Run place-05: pipelined RLS store, repair at placement
======================================================

1. Change
=========

Commit 9ecf7e5 registers the RLS store's window subtraction, the solver's
threshold test, the basis generator's operand selection and the lanes'
weight pre-adds. The flow's SDC now times ``scan_en`` and ``test_mode`` from
the clock edge, since both hold one value in every mode that sign-off times,
and the detailed placement step ends with setup repair (``repair_timing
-setup``) on placement parasitics. The run is ``make place`` on eight threads,
restarted once at the detailed placement step after the repair call stopped
on EST-0104 (parasitics not estimated after the legalizer's last move).

2. Result
=========

The following table compares the run with the one before it.

==========================  ============  =====================  ====================
Figure                      place-04      place-05, before       place-05, after
                                          repair                 repair
==========================  ============  =====================  ====================
Setup WNS, slow (ns)        -1.490        -0.870                 -0.031
Setup TNS, slow (ns)        -92.2         -27.0                  -0.031
Violating endpoints         398           157                    1
Hold WNS, fast (ns)         -0.274        -0.274                 -0.267
Utilization over the L      50.38%        not measured           50.81% (53.11% with
                                                                 the 8% tree allowance)
==========================  ============  =====================  ====================

Repair resized 58 cells, inserted 25 buffers and swapped pins on 18. The
paths that remain nearest the limit are the basis generator's pass select
and the lanes' issue select with pre-add::

    u_basis.pass_a$_DFF_PN0_   -> u_basis.operand_a[0][11]$_DFF_P_            -0.03
    u_lane2.at_edge[13]        -> u_lane2.g_three.weight_difference[11]       +0.03
    u_lane0.at_edge[0]         -> u_lane0.g_three.data_total[15]              +0.03

The placed WNS before repair, -0.870 ns, is 10% of the period. After repair
it is within the specification's placement target of 5% of the period.

3. Not run
==========

Hold repair waits for the clock tree. The worst-path table before repair
was not written, because the report is taken after repair only.
