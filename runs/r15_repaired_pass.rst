.. ==========================================================================
.. r15_repaired_pass.rst  Sixth full pass, with the post-route repair
.. ==========================================================================

=====================================================
r15: sixth full pass, the first make signoff on eco
=====================================================

Run r15 is ``make signoff`` in a fresh clone of commit 1063668 with an
empty build folder, at twelve threads, started at 14:18 UTC. It is the first
run in which ``make signoff`` builds the post-route repair stage and signs
off its database (``FINAL_VARIANT=eco``), with the stage's step ``opens``
and its clock-net threshold of 0.2 ns at slow. Beside it, once the flow's
own GDS was written, ``signoff run signoff/limestone.toml -D final=base``
judged the flow's own database (the repair stage then ran at nice 10).

.. image:: r15_eco_routed.png

*Routed layout of the repaired database (variant* ``eco``\ *), the flow's*
``final_all`` *picture reduced with* ``convert -resize 900x -colors 64``.
*The flow's own database before repair is* ``r15_routed.png``.

Flow's own database: a repeat of run r14
========================================

Every stage log that was compared gives run r14's figures: 2,222 buffers
from the placement repair, 601 hold buffers at the clock tree, the global
route's repair, 0 router violations. The final report reads 86,895 cells
and 54.3% utilization, setup -0.011 ns on the flow's own extraction. The
sign-off of this database repeats r14's figures item for item:

.. code-block:: text

   FAIL  antenna      3 nets: net10109 Metal2 221.77, net39087 Metal3
                      267.60, u_vshear...u_interpolator.pixel[0] Metal3
                      321.65 (at most 200)
   FAIL  parasitics   1 of 86774 loaded nets have no or partial
                      parasitics: clknet_leaf_2_clk_g1_regs (3 corners)
   OPEN  slack        setup func slow -0.362 ns; hold func -0.021/-0.091/
                      -0.125, shift -0.154/-0.098/-0.125, capture
                      -0.154/-0.098/-0.170 ns (slow/typ/fast)
   OPEN  clocks       slew 213.21 ps at typ (at most 150),
                      u_cfg_regs.write_word[8]/CLK, 8 of 10059 pins
   SIGNOFF FAIL limestone-func (not signed off): 24 passed; failed:
   antenna, parasitics, record; open: slack, clocks, electrical; not
   applicable: frozen, rebuilt, levels, faults

``record`` compared with r13's figures in ``runs/signoff.csv``. The kit's
DRC deck and LVS passed on this database.

Post-route repair (variant eco)
===============================

The stage's table, from its own extraction with its pessimistic factors
(slow R 1.20, coupling 1.10, ground 1.14):

.. code-block:: text

   mode     corner stage    WNS (ns)    TNS (ns) hold (ns)   slew    cap  fanout
   func     slow  before     -0.430      -8.218    -0.062      8      7      18
   func     slow  after      -0.347      -3.923     0.127     20      6       3
   func     fast  before      2.318       0.000    -0.083      2      1      18
   func     fast  after       2.263       0.000     0.024      2      1       3
   shift    slow  before      3.478       0.000    -0.062      8      7      18
   shift    slow  after       3.106       0.000     0.124     20      6       3
   shift    fast  before      9.414       0.000    -0.094      2      1      18
   shift    fast  after       9.192       0.000    -0.005      2      1       3
   capture  slow  before     13.278       0.000    -0.062      8      7      18
   capture  slow  after      12.906       0.000    -0.315     20      6       3
   capture  fast  before     18.141       0.000    -0.126      2      1      18
   capture  fast  after      17.898       0.000    -0.257      2      1       3
   router violations  before 0      after 0
   antenna nets       before 3      after 0
   hold buffers       before 1.72%  after 2.11% of the standard-cell area

Its rounds: the first functional round split two clock nets
(clknet_4_4_0_clk_cfg_g3_regs at 0.295 ns, 7 sinks, and
clknet_6_17_0_gclk_east at 0.267 ns, 5 sinks), buffered 18 ports, removed
5 rebuffer chains (99 cells, the longest of 32) and read setup +0.101 ns;
the shift round added 1 hold buffer, the capture round 379 hold buffers
(from -0.197 ns); the last functional round went from -0.480 to +0.100 ns
after removing a chain of 21 cells. The route step changed 6,360 nets and
three antenna rounds followed (83, 5 and 1 nets). The step ``opens`` found
clknet_leaf_2_clk_g1_regs open in the extraction, routed it again, and the
second round found no open net.

As on run r12, the routed nets read slower than the estimates that the
rounds repaired on: setup +0.100 ns estimated, -0.347 ns extracted; capture
hold +0.030 ns estimated, -0.315 ns extracted. The capture misses sit
between groups, where the scan subtrees spread 0.982 ns at slow after the
repair (below).

Sign-off of the repaired database
=================================

``make signoff``'s own ``signoff run`` on variant ``eco``; its items and
verdict, as printed:

.. code-block:: text

   PASS  antenna      1 of 1
   PASS  parasitics   3 of 3
   PASS  lvs          11 of 11
   PASS  routing, ir, power, gatesim (18 of 18), rtl, equiv, sdc,
         constrained, exceptions, corners, coverage, mutants, macros,
         grid, crossings, structure, size, bench, placement, design, lock
   OPEN  slack        setup func slow -0.27492 ns, u_mbist.state[1] to
                      u_die_table.g_lane[50].u_gate.u_gate/GATE, 40 of
                      22005 endpoints, by 2.043 ns in all; hold shift fast
                      -0.011928 ns (4 endpoints); hold capture -0.26552,
                      -0.31284, -0.33374 ns (slow, typ, fast; 11, 199, 297
                      endpoints), worst u_vshear.done_rows[1] to
                      u_hshear1.g_pass_one.ring_limit[1]
   OPEN  electrical   slew func slow 18 pins, worst pattern-cache macro
                      3's A_BIST_BM[1] 1.346 ns (at most 0.5952), also over
                      at typ and fast; capacitance 6 pins, worst
                      fanout45289/X 424.8 fF (at most 300)
   FAIL  clocks       36 of 37: the only failure is the pending row
                      limestone:clocks, under which nothing fails: clock
                      slew is within 150 ps on every pin
   PASS  drc          3 of 3 items passed, 2902 s
   SIGNOFF FAIL limestone-func (not signed off): 26 passed; failed: clocks,
   record; open: slack, electrical; not applicable: frozen, rebuilt,
   levels, faults

Hold in ``func`` is met at every corner. The pending row for clocks is
removed, and no row is added for antenna or parasitics, which pass.
``record`` compared with run r13's figures in ``runs/signoff.csv``, which
still holds them, since the shift workload's IR variant of this run had not
ended when this was written.

Own checks on the repaired database
===================================

``make final_checks`` failed on these:

.. code-block:: text

   FAIL  utilization 55.7% against 53.0% (-6.0 / +2.0 points at this stage)
   FAIL  group 0 clk subtree on clk_scan0 skew 1.011 ns (limit 0.752)
   FAIL  stagger group 0 to 1 0.808 ns from latest to earliest, 1.820 ns
         mean to mean (limit 1.25)
   FAIL  scan clock insertion of the 5 subtrees, port to registers,
         spreads 0.982 ns (limit 0.150)
   fast: group 0 skew 0.427 ns (limit 0.376); scan spread 0.395 ns
         (limit 0.075)
   PASS  hold buffers 1982 cells, 2.11% (limit 10.0%)
   PASS  scan groups 2512, 2515, 2515, 2516 of 10058 flops (25.0% each)

The final database holds 90,704 cells at 55.7% utilization (86,895 and
54.3% before the repair). The views were built from it; the shift
workload's IR variant had not run when this was written.
