.. ==========================================================================
.. r29_scan_chain_trim.rst  Timing ECO with the scan chain step
.. ==========================================================================

==========================================================
r29: the timing ECO's scan chain step on run r28's repair
==========================================================

Run r29 ran the timing ECO of commit f29facd (the scan clock chains timed
and edited at both corners, the specification, section 11.7) on run r28's
repaired database, in a second clone whose build folder held copies of run
r28's flow and repair results, at twelve threads. It then built the views
and ran the own checks on the final database by the flow's targets
(``views``, ``check_placed``, ``check_floorplan``, ``check_scan``,
``scan_shift``, ``check_clocks`` at slow and at fast on the views'
extraction, ``density``, ``views_readback``). Sign-off was not run on it:
its record runs were started and stopped once run r28's sign-off had shown
the electrical miss that this database keeps (below).

1. The ECO
==========

Round 0 read the same timing as run r28's round 0 (``func`` setup
+0.109 ns at slow, hold +0.034 ns in ``capture`` at fast, three electrical
violators). The new step read the scan subtrees' spread on round 0's
extraction at 0.081 ns at slow and 0.134 ns at fast (margin -0.059 ns,
under the wanted 0.005 ns) and the ``clk_cfg`` balances' worst margin at
+0.010 ns, so round 0 was no result. The trials (ns, slow and fast, the
range over the five chains):

===================== ============= =============
Edit                  Slow          Fast
===================== ============= =============
last stage to buf_1   +0.001..0.013 -0.001..0.003
last stage to buf_4   +0.022..0.028 +0.010..0.011
one more buf_2        +0.098..0.099 +0.042..0.043
last stage removed    -0.087..-0.109 -0.038..-0.044
===================== ============= =============

Every edit keeps the slow-to-fast ratio of the chain's buffers (2.3 to
2.5), so no edit changes how a subtree's slow and fast insertions differ.
The search over every combination of at most one edit a chain picked:
group 0 and group 3 ``clk`` lose the buffer next to their mux, group 1 gains
an ``sg13g2_buf_2``; predicted spread 0.134 ns at slow and 0.054 ns at fast
(margin +0.016 ns). The ``clk_cfg`` chain took one more ``sg13g2_buf_2``
(margin from +0.010 to +0.039 ns on the trials). Round 1 repaired with the
edits (eleven hold cells in ``capture`` among 73 cells new, moved or
resized), routed to no violation and no antenna fault, and met every timing
target: ``func`` setup +0.089 ns at slow, hold +0.050 ns in ``func`` and
+0.046 ns in ``capture`` at fast, with the same three electrical violators.

2. Own checks on the final database
===================================

Scan groups, chains (629 or 630), the scan shift simulation, utilization
(54.5%), hold buffers (2,208 cells, 2.46%), the ``clk_cfg`` balances (group
3 +0.117 and block +0.067 ns at slow, -0.019 and -0.022 ns at fast), the
SRAM leads, the layer densities and the read-backs passed. The scan
subtrees:

=================== ========== ========== ========== ==========
Subtree             r28 slow   r29 slow   r28 fast   r29 fast
=================== ========== ========== ========== ==========
group 0 ``clk``     5.435      5.335      2.307      2.265
group 1 ``clk``     5.384      5.490      2.173      2.216
group 2 ``clk``     5.442      5.442      2.226      2.226
group 3 ``clk``     5.465      5.342      2.290      2.241
group 3 ``clk_cfg`` 5.416      5.413      2.218      2.217
spread              0.080      **0.155**  **0.135**  0.048
limit               0.150      0.150      0.075      0.075
=================== ========== ========== ========== ==========

The fast corner now passes and the slow corner misses by 0.005 ns. The
routed edits moved the subtrees by more than their trials at slow: group
3's removal by -0.123 ns against -0.087 ns, since the trial reconnects the
mux to the previous net with its old parasitics, and group 1's added buffer
by +0.106 against +0.098 ns. Because every edit keeps about the same slow-to-fast
ratio, the best margin at both corners together that such edits can reach
from run r28's subtree figures is about 0.017 ns (groups 0 and 1 set
0.058 ns apart at fast), less than that trial error. What remained open after this
run: a second round of trials on the routed round's extraction (the step
ran on round 0 only; run r30 adds it), and edits whose slow-to-fast ratio
differs from a buffer's.

3. What this run does not show
==============================

* Sign-off did not run on this database. It keeps the slew miss that run
  r28's sign-off found at ``u_line_buffer.g_macro[3].u_sram.u_macro/A_MEN``
  (0.657 ns against 0.5952 ns at slow): the ECO's rounds accept as many
  electrical violators as the repair stage left, and its ``repair_design``
  passes left that pin as it was.
* The run reused run r28's flow and repair results; a ``make signoff`` of
  commit f29facd from an empty build folder has not been run.
