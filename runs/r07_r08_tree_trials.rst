.. ==========================================================================
.. r07_r08_tree_trials.rst  Clock tree trials on the stitched placement
.. ==========================================================================

================================================
r07 and r08: clock tree on the stitched placement
================================================

Both runs started from the detailed placement of commit 9ed1975, which holds
the stitched scan chains, and ran the clock tree and global routing of
``flow/backend.mk`` at eight threads. Their build folders were lost with the
machine that ran them, so this record keeps the figures noted from their logs
while they ran. Neither reached detailed routing.

r07: tree hook of commit 9ed1975
================================

The tree and its repair gave 81,715 cells and 1,377,398 um2 of standard
cells. At the slow corner setup WNS was +0.026 ns and hold WNS -0.063 ns
(fast corner hold -0.034 ns) before global routing. Hold buffers took 0.39%
of the cell area. The skew inside each group was 0.43, 0.48, 0.50 and
0.58 ns at the slow corner.

The clock-tree check (``scripts/clock_tree_check.tcl``) on the tree's
database failed six items:

=============================================== ========= ==========
Item                                            Figure    Limit
=============================================== ========= ==========
group 3 mean insertion, ``clk_cfg`` against clk +0.286 ns 0.150 ns
all groups, ``clk_cfg`` against ``clk``         +0.208 ns 0.150 ns
SRAM lead, line-buffer macro 5                  0.188 ns  0.3 to 0.8
shift stagger, group 0 to 1                     1.245 ns  1.25 ns
shift stagger, group 2 to 3                     0.929 ns  1.25 ns
scan clock paths to the muxes, spread           0.703 ns  0.150 ns
=============================================== ========= ==========

The cause of the balance and stagger misses was one design choice of the tree
hook: the delay chain that brings the ``clk_cfg`` registers up to the ``clk``
registers sat behind the configuration clock multiplexer, so in test mode it
also delayed the scan clock of group 3's configuration registers, and the
four scan clock ports reached their multiplexers through unmatched paths.

Global routing had no overflow (23.8% usage). Setup repair at global routing
ended near -0.18 ns.

r08: delay chains ahead of the multiplexers
===========================================

The tree hook was changed: the ``clk_cfg`` delay chain moved to the
multiplexer's functional input, and each scan clock port got a buffer chain on
its multiplexer's scan input up to the latest arrival, measured with a probe
clock on the four ports. The SRAM feeding net's cost gained 2 ns a millimetre
of wire beyond 0.3 mm.

After the tree, setup WNS was +0.060 ns and hold WNS -0.059 ns at the slow
corner and -0.026 ns at the fast corner, with hold buffers at 0.46% of the
cell area. The ``clk_cfg`` registers sat at 4.070 ns against about 3.95 ns for
the ``clk`` registers. The scan clock arrivals at the multiplexers were 1.83 to
2.12 ns: the chains overshot the latest arrival of 1.83 ns, since the first
estimate of 0.12 ns a buffer was low for chains on long scan nets. The first
estimate was raised to 0.17 ns for the next run.

Global routing of r08 was started and lost with the machine before it ended.
