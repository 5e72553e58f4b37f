.. ==========================================================================
.. runs.rst  Table of implementation runs
.. ==========================================================================

====
Runs
====

Each run that decided something has a record of its own in this folder. The
table gives the stage that each run reached and its figures at the slow corner.
Timing before the clock tree uses ideal clocks, 5% derates and 3% setup
uncertainty. Area is the standard-cell area without fill, and utilization adds
the macros over the core. The routed run's timing is sign-off's, in ``func``,
and its DRC column counts the router's violations left in the database.

=== ========== ====== ======== ======== ========= =========== === ====== =====
Run RTL commit Stage  WNS (ns) TNS (ns) Hold (ns) GR overflow DRC Cells  Util.
=== ========== ====== ======== ======== ========= =========== === ====== =====
r01 5f0b2b7    placed -0.281   -5.595   -0.455    not run     --  91,183 67.3%
r02 see record placed -0.386   -5.59    -0.570    870         --  72,556 53.0%
r03 see record placed -0.457   -7.82    -0.408    1,032       --  78,419 52.9%
r04 cdeb119    placed -0.241   -2.76    -0.371    not run     --  78,983 53.1%
r05 135464b    global -0.168   -0.33    -0.383    not run     --  76,125 52.7%
r06 see record grt    -0.397   -1.94    -0.220    0           --  83,198 --
r07 9ed1975    cts    +0.026   --       -0.063    0           --  81,715 --
r08 see record cts    +0.060   --       -0.059    not run     --  81,793 --
r09 8195870    routed -3.305   -255.9   -0.337    0           54  82,743 56.1%
r10 c2d572c    routed -1.119   -24.2    -0.103    0           47  84,573 53.8%
r11 ac8d178    routed -0.787   -6.37    -0.033    0           0   84,982 53.9%
r12 41aeee1    routed -2.453   -27.07   -0.012    0           0   85,592 54.2%
r13 41aeee1    routed -2.453   -27.07   -0.012    0           0   85,592 54.2%
r14 7217674    routed -0.362   -4.05    -0.021    0           0   86,895 54.3%
r15 7217674    eco    -0.275   -2.04    -0.334    0           0   90,704 55.7%
r16 7217674    eco    +0.019   0.00     -0.035    0           0   87,501 54.5%
r17 7217674    eco    -0.406   -51.78   +0.011    0           0   --     --
r18 7217674    eco    +0.075   0.00     -0.017    0           0   87,890 54.7%
r19 7217674    eco    -0.119   -0.30    -0.043    0           --  --     --
r20 7217674    eco    -0.425   -3.42    +0.036    0           0   87,853 54.6%
r25 7217674    teco   +0.015   0.00     +0.051    0           0   87,854 54.6%
r26 7217674    teco   +0.015   0.00     +0.051    0           0   87,854 54.6%
r27 7217674    teco   +0.015   0.00     +0.051    0           0   87,854 54.6%
r28 2d47264    teco   +0.070   0.00     +0.034    0           0   86,877 54.5%
r29 2d47264    teco   +0.089   0.00     +0.046    0           0   --     54.5%
r30 2d47264    teco   +0.116   0.00     +0.050    0           0   --     --
r31 2d47264    teco   +0.116   0.00     +0.050    0           0   --     --
r32 2d47264    teco   +0.112   0.00     +0.050    0           0   86,949 54.5%
r38 80d6e3b    teco   +0.123   0.00     +0.049    0           0   88,363 54.9%
=== ========== ====== ======== ======== ========= =========== === ====== =====

Run r13 is release 1.0 (commit 3a74e07), whose layout is byte for byte that
of run r12. Records without a row of their own: ``r11_eco_trial.rst`` (the
post-route repair stage tried on run r11's routed database, stopped before
a final database), ``r12_eco.rst`` (the stage's second and third versions
on run r12's routed database) and ``release_282e212.rst`` (a release run
that judged a build without layout). Run r14 (flow commit 60bfb3c) is the
first layout of the RTL frozen at 7217674 and the first whose estimates take
the fitted wire parasitics; its build folder was lost with its machine, and
its record holds the figures read while it ran; run r15 repeated its
stages with the same figures (cells and utilization of r14's row are
r15's), then built the post-route repair and signed off its database
(row ``eco``: hold is the worst of every mode and corner, capture at fast).
Run r16 (``r16_clock_edits_pass.rst``) repeated the flow's stages once more
and signed off the repair stage of commit 9f07543, whose clock edits and
second pass are the change; its row is the sign-off's (hold: func at fast).
Runs r17 and r18 (``r17_fast_corner_pass.rst``) rebuilt the repair stage
on run r16's flow database with the fast corner at sign-off's parasitic
factors and the macro-pin edits. Run r17 stopped in its last step without a
final database, so its row gives the stage's own extraction (hold: capture
at fast). Run r18's row is the sign-off's (hold: capture at fast).
Runs r19 and r20 (``r19_hold_mend_feeds.rst``) ran ``make signoff`` as one
command in a clean clone whose flow stages were built at commit 2fbd116
(final netlist and DEF equal to run r16's), with the repair stage's hold
mend, capacitance buffers, SRAM feeds of their own and two-corner
``clk_cfg`` pick. Run r19 stopped in the stage's second pass, so its row
gives the stage's extraction after the first pass (hold: capture at fast).
Run r20's row is the sign-off's (setup: ``func`` at slow, in the
``clk_cfg`` path group; hold: ``func`` at fast).
Runs r21 to r26 (``r21_r26_timing_eco.rst``) ran ``make signoff`` in the
same clone with the timing ECO after the repair stage, whose run r20 result
they took as it was (the stage's stamp written over its unchanged inputs).
Runs r21 and r22 stopped in the ECO's first round, and runs r23 and r24
were stopped by hand for changes to the ``clk_cfg`` chain edit and the
extraction, so none of them has a row. Run r25's row is its sign-off's
timing reports, from a sign-off stopped before ``drc`` and ``lvs``; its
DRC column is the router's. Run r26's row is its sign-off's (setup:
``func`` at slow, ``clk`` group, from the port ``pix_tready``; hold:
``func`` at fast).
Run r27 (``r27_clean_signoff.rst``, commit 9119838) ran ``make signoff`` as
one command in a fresh clone with an empty build folder, every stage
included; its final DEF of every variant is that of runs r20 and r26, and
its row is its sign-off's, the same as run r26's.
Run r28 (``r28_hold_layout.rst``, commit 45ef8c1) is the first layout of
the merge's hold (RTL 2d47264), every stage from an empty build folder;
its row is its functional sign-off's (setup: ``func`` at slow; hold:
``capture`` at fast), which failed ``electrical`` on one slew pin, and the
own clock-tree check failed on the scan subtree spread at fast. Run r29
(``r29_scan_chain_trim.rst``, commit f29facd) ran the timing ECO with its
scan chain step on run r28's repaired database; its row is the ECO's own
extraction (setup ``func`` at slow, hold ``capture`` at fast), since
sign-off did not run on it, and its routed cells are 71 more than r28's by
a count of the database's instances less fill and decap.
Run r30 (``r30_scan_chain_rounds.rst``) repeated the scan chain trials on
each routed round of the ECO; its row is the ECO's own extraction of its
round 2, without sign-off.
Run r31 (``r31_slew_buffer.rst``) probed the timing ECO's slew session on
run r30's round-2 database: one buffer at line-buffer macro 3's ``A_MEN``,
one route, and its row is the extraction of that result, without
sign-off.
Run r32 (``r32_clean_signoff.rst``, ``make signoff`` at commit f7d8c2a)
built the merge's hold from an empty build folder with the timing ECO's
slew step; its row is its sign-off's (setup ``func`` at slow, hold at
fast in every mode).
Run r33 (``r33_unowned_rows.rst``) is a simulation probe of the rows after
rows without an owned window on the RTL of run r32, with no layout and no
row of its own.
Run r34 (``r34_document_figures.rst``) holds the simulated figures behind
the specification and interface notes, also with no layout.
Run r35 (``r35_scan_enable.rst``) rebuilt commit fcb8304 through the flow's
stages at eight threads and timed ``scan_en`` on its databases with the new
shift and capture constraints.
Run r36 (``r36_unowned_mend.rst``) and run r37 (``r37_walk_order.rst``)
are simulation runs of RTL changes to the row pacing, with no layout and no
row of their own.
Run r38 (``r38_walk_layout.rst``) lays out the RTL of commit 80d6e3b from an
empty build folder through the repair stage and the timing ECO. Its row is
its sign-off's, ``SIGNOFF PASS limestone-func`` and ``SIGNOFF PASS
limestone-shift`` (setup ``func``
at slow, hold the worst of every mode at fast, ``capture``), with the placed
cells and utilization that sign-off counts.
