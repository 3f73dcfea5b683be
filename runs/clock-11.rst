.. ============================================================================
.. clock-11.rst : three tree changes judged at global route
.. ============================================================================

=======================================================
Runs clock-11 to clock-13: tree changes at global route
=======================================================

1. Runs
=======

Each change was judged at global route on release 1.0's synthesis,
floorplan and placement, from a copy of this checkout with its own build
folder: the tree step with ``make cts NUM_CORES=1`` and global route with
``make grt NUM_CORES=4``. The reference is the release flow run again in
run ``clock-10``. The clock figures come from ``make clock-figures
CLOCK_ESTIMATE=global_route`` on each ``5_1_grt.odb``, and timing and
buffer counts from the flow's logs. The changes build on each other.

- ``clock-11``: a sg13g2_buf_16 at the ``clk`` port drives the wire to the
  tree's root (``flow/clock_root.tcl``, called after the banks' lead). In
  run ``clock-10`` the port and the root took 0.98 ns of the latest
  register's 3.73 ns, with the SDC's sg13g2_buf_2 driving 0.240 pF and a
  slew of 0.761 ns at the root's input.
- ``clock-12``: ``clock-11`` with a buffer every 400 um instead of 200
  (``CTS_BUF_DISTANCE``). A stage of sg13g2_buf_16 takes 0.114 ns at 200
  um and 0.150 ns at 500 um (run ``clock-09``), so a wider pitch needs
  fewer stages over the same distance, and less of the tree lies below the
  point that launch and capture share.
- ``clock-13``: ``clock-12`` with the clock gates and banks clustered in
  fours within 200 um (``-macro_clustering_max_diameter``), where the tree
  builder chose 1,569 um. In run ``clock-10`` a gated branch's offset from
  the mean followed the arrival at its gate, and one buffer drove gates
  up to 1.5 mm apart.

A first try at ``clock-13`` with ``-balance_levels`` changed nothing, since
the tree builder of this build ignores it (``[WARNING CTS-0132]
-balance_levels is obsolete``), and it was not taken to global route.

2. Results
==========

The tree step's lines of the three runs::

    clock-11: Gated branches balanced to the registers' mean (3.290 ns, delay buffer 0.105 ns):
              75 moved up the tree (16 delay buffers removed), 15 delayed by 21 buffers
    clock-12: Gated branches balanced to the registers' mean (2.814 ns, delay buffer 0.108 ns):
              71 moved up the tree (5 delay buffers removed), 18 delayed by 26 buffers
    clock-13: Gated branches balanced to the registers' mean (2.640 ns, delay buffer 0.108 ns):
              34 moved up the tree (10 delay buffers removed), 10 delayed by 11 buffers
    Clock port clk: root buffer clkport_clk at (1675.4, 0.0) um drives the 1 pins of the port's net

The following table compares the three runs with the release flow.

============================================  ============  ============  ============  ============
Figure                                        Release flow  ``clock-11``  ``clock-12``  ``clock-13``
============================================  ============  ============  ============  ============
Latest register, slow (ns), target 2.8        3.931         3.487         3.158         2.821
Register mean, slow (ns)                      3.560         3.036         2.727         2.398
Register spread, slow (ns), target 0.30       0.597         0.714         0.679         0.645
Register spread, fast (ns), target 0.15       0.377         0.425         0.493         0.435
Latest register, typical and fast (ns)        2.637, 1.866  2.403, 1.769  2.247, 1.723  1.962, 1.459
Banks, slow (ns)                              3.058 to      2.557 to      2.187 to      1.864 to
                                              3.135         2.651         2.399         2.071
Tree step: hold endpoints, hold buffers       302, 291      302, 291      450, 443      246, 246
Global route: setup before repair (ns)        -1.203 (341)  -1.153 (319)  -1.021 (369)  -0.844 (297)
Global route: setup after repair (ns)         +0.006        +0.030        +0.023        +0.041
Global route: hold endpoints before repair,   218, +0.046   265, +0.050   156, +0.011   53, +0.050
hold after repair (ns)
Global route: overflow, wire (um)             0, 8,910,252  0, 8,908,747  0, 8,902,252  0, 8,880,357
============================================  ============  ============  ============  ============

The root buffer at the port took 0.44 ns off the latest register and 0.52
ns off the mean, all of it on the part that every path shares, so setup
and hold moved little. In ``clock-13`` the port and the root take 0.549 ns
where the release flow's took 0.983 ns on the extraction::

         1    0.034    0.120    0.086    0.086 ^ clk (in)
         1    0.193    0.089    0.184    0.269 ^ clkport_clk/X (sg13g2_buf_16)

The 400 um pitch took another 0.31 ns off the mean and raised setup before
repair by 0.13 ns, since less of each path lies below the common root, but
it spread the fast corner further (0.493 ns) and the tree step needed 443
hold buffers. The gate clusters of ``clock-13`` took another 0.33 ns off
the latest register and brought hold back: 246 hold buffers in the tree
step, 53 hold endpoints at global route, and the best setup before repair
(-0.844 ns).

The spread did not fall in any run. In ``clock-13`` the latest register
is again behind the accumulator's odd gate, ``u_rls.u_accumulate.new_low[0]``
at 2.821 ns, and the earliest is behind lane 1's isolation gate at 2.176 ns.
The odd gate stands at (381.8, 1710.5) um, its registers about 450 um
south of it, and the one stage of its tree that reaches them takes 0.52
ns with its wire.
The tree step's balance gave that gate one more buffer, since on placement
parasitics its branch was early.

3. Choice
=========

``clock-13`` is kept, with the changes of ``clock-11`` and ``clock-12``
under it (commits 5b993bc, 39e9be3 and 1bd0247). It comes within 0.021 ns
of the insertion target at global route, on an estimate that read release
1.0's tree 0.20 ns later than its extraction, and it has the best setup
and hold of the four. It misses the spread target by 0.345 ns at the slow
corner and 0.285 ns at the fast corner, as every run did. The spread is
set by gated branches whose registers lie far from their gate, such as the
accumulator's odd and even clocks, which the balance on placement
parasitics cannot judge. Placing such gates among their registers, or
balancing the branches again on the global-route parasitics, are the
causes left to work on. The committed files differ from those that ran in
the file name of the root buffer's procedure (``flow/clock_root.tcl``) and
in comments; the tree step's flags are the same.

4. Not run or checked
=====================

None of the runs went through detailed routing, extraction or the ECO
passes, so their clock figures rest on the global-route estimate, which
read release 1.0's tree 0.20 ns later at the latest register than its
extraction and the spread about as wide (run ``clock-10``). The shift mode
and the port registers' skew were not timed. The tree step ran on one
thread here and on four in ``clock-10``. Two runs of ``clock-12``'s tree
step on the same inputs and one thread, started in one folder at the same
time by mistake, printed the same lines and wrote databases that differ in
1,742 bytes, so the step does not repeat byte for byte. The figures of one
run of each change are therefore not exact to the last ps.
