.. ==========================================================================
.. r35_scan_enable.rst  Timing of scan_en on a rebuilt flow database
.. ==========================================================================

=========================================================
r35: scan_en as a timed input in shift and capture
=========================================================

The shift and capture constraints held ``scan_en`` at 1 and 0 by case
analysis, so its 16 ns input delays timed nothing and no mode checked the
scan-enable pins (review finding S-01). The constraints now give it 16 ns
against ``clk_scan3`` alone in ``shift``, which checks hold at group 3's pins
against the last shift edge, and 23.5 ns against every group clock in
``capture``, which is the same 16 ns counted from the aligned edge 7.5 ns
before ``clk_scan3``'s shift edge. It checks the fall against the capture
edge and the rise after it. Groups 0 to 2 shift 2.5 ns and more before
``clk_scan3``, and in ``shift`` their paths from ``scan_en`` fall under the
bound between groups. No exception was added.

Run r35 built commit fcb8304 (run r32's RTL and scripts) in a fresh clone
with an empty build folder through the flow's stages (``make finish``) at
eight threads, 2 h 25 min, with the constraints of that commit, and then
read the new constraints on its databases with scripts of its own (not in
the repository) at four threads. The enable pins are 10,327: 10,067 scan
flip-flops and 260 clock gates, 2,773 of them in group 3.

Worst slack from ``scan_en`` (ns):

=============================== ====== ================ ==================
Database, parasitics            Corner Shift setup/hold Capture setup/hold
=============================== ====== ================ ==================
``4_cts``, placement estimate   slow   2.630 / 1.797    4.930 / -0.122
``4_cts``, placement estimate   fast   9.109 / 0.518    11.409 / -0.110
``6_final``, flow's extraction  slow   4.364 / 1.936    6.664 / 1.249
``6_final``, flow's extraction  fast   9.632 / 0.547    11.888 / -0.036
=============================== ====== ================ ==================

On ``6_final`` the two pins under 0 are the pattern cache's capture
registers ``u_pattern_cache.g_macro[3].u_sram.rdata[44]`` and ``[47]``. The
``scan_en`` tree reaches the flip-flops in 0.663 to 1.686 ns at fast, the
scan clock trees reach them in 1.860 to 2.548 ns (group means 2.150,
1.984, 2.060 and 2.107 ns), so capture hold turns on how late a pin's clock
is against the earliest group. Every other check of these modes kept its
count and worst slack on ``4_cts`` under the old and new constraints.

The flow's hold repair of the test modes (``repair_hold_in_modes``), run in
memory on ``4_cts`` at both corners, added 8 ``sg13g2_dlygate4sd3_1`` in
capture (130.6 um2, 0.009% of the cell area) and none in shift, and brought
capture hold to +0.030 ns. No designed delay on the ``scan_en`` trunk is
needed.

The repair stage (``make eco``'s stage, three passes at twelve threads) then
ran on r35's routed database with the new constraints in the same clone.
Its second pass read, on its own extraction, ``capture`` hold +0.029 ns at
fast and +0.212 ns at slow, ``shift`` hold +0.050 ns at fast, and ``func``
setup +0.030 ns at slow and hold +0.051 ns at fast. Its third pass and the
timing ECO had not ended when this record was written, and their results
are not part of it.

Sign-off's ``lock``, ``design``, ``sdc``, ``constrained`` and
``exceptions`` passed on ``6_final`` with the new constraints (5 of 5, 22
min), with no unmatched object. Sign-off's own timing agrees with the
figures above (capture hold -0.036 ns at 2 pins at fast).

Not run: sign-off of a layout built with the new constraints, the views and
their read-back, the own clock-tree check. ``runs/signoff.csv`` holds run
r32's record, and the new constraints time 84,094 endpoints against its
63,442 and except 27,662 against 12,558 (each enable pin of groups 0 to 2
under the bound between groups in ``shift``), so the ``record`` check will
flag it until the next record runs. The testbench never switches
``scan_en`` between shift and capture, so no simulation checks the window.
