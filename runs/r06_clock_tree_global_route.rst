.. ==========================================================================
.. r06_clock_tree_global_route.rst  Clock tree and global route trial
.. ==========================================================================

=======================================
r06: clock tree and global route trial
=======================================

The clock tree, timing repair and global routing stages of ``flow/backend.mk``
were run on a copy of the detailed placement of run r03. That placement was
made before the flow stitched the scan chains, so no shift path was timed or
repaired in this run, and its hold figures leave shift out. The run decided
the tree and routing settings. It is not a result of the committed RTL.

Clock tree
==========

The SRAM clock pins were taken off the tree before it was built, and after it
each SRAM got a buffer fed from the tree about 0.5 ns ahead of its own
registers. The ``clk_cfg`` tree, which the builder left about 1.5 ns early
against ``clk``, was delayed by a buffer chain after its multiplexer. The
constraints were then read again with ``::clock_tree_built`` set, and setup
and hold were repaired at both corners.

========================= ========= ========= ========= =========
Point                     Slow      Slow      Fast      Fast
                          setup     hold      setup     hold
========================= ========= ========= ========= =========
After tree repair (ns)    +0.053    +0.040    +2.200    -0.021
After global route (ns)   -0.397    +0.036    +2.120    -0.220
========================= ========= ========= ========= =========

The tree added 3,328 cells (2,642 clock buffers) and repair 686 more, 325 of
them hold buffers. Hold buffers took 0.76% of the cell area after the tree
and 1.32% after global routing, against the limit of 10%. The skew within a
group after the tree was 0.41, 0.54, 0.82 and 0.06 ns at the slow corner in
groups 0 to 3, with a mean insertion delay near 3.9 ns, and grew to 0.60,
1.06, 1.59 and 0.05 ns after global routing. The SRAM clocks led their
registers by 0.49 ns in group 0 and 0.50 to 0.61 ns in group 2, but by only
0.23 ns on average in group 1, where one buffer drives four pins along a
703 um edge.

Global route
============

With the placement's layer reserve (0.65, 0.50, 0.15 and 0.15 on Metal2 to
Metal5), 9,133 gcells overflowed, all vertical. The macros block Metal1 to
Metal4, so every north-south net must pass the 103 um gap between the two
line-buffer columns or the cache block, and about 190 nets crossed the macro
row near y = 390 to 530 um. That run was stopped. With a reserve of 0.35,
0.30, 0.05 and 0.05 the final overflow was 0 on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          568508        189974           33.42%             0 /  0 /  0
    Metal3          777155        346719           44.61%             0 /  0 /  0
    Metal4          882336         71885            8.15%             0 /  0 /  0
    Metal5         1120018        174029           15.54%             0 /  0 /  0

The worst setup paths after global routing run through the pass-two lane
select (``u_vshear.s2_select``) to the interpolator sums. Antenna repair
added 224 jumpers and 215 diodes and left no violation.

Next steps
==========

* Rerun the tree on the stitched placement, so that shift hold is repaired
  and counted in the hold-buffer share.
* Widen the north-south channels between the line-buffer columns, which
  would let the routing reserve rise again.
* Find the detoured clock net behind the growth of group 2's skew.

Detailed routing of this trial was started with eight threads and had not
finished when this record was written. No GDS and no sign-off run exist.
