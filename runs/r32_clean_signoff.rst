.. ==========================================================================
.. r32_clean_signoff.rst  Clean build of the timing ECO's slew session
.. ==========================================================================

==========================================================
r32: the merge's hold from an empty build, slew repaired
==========================================================

Run r32 built RTL 2d47264 (the merge's hold) in a fresh clone whose
``build`` folder was an empty cache folder, at twelve threads. The clone
started at commit cac7828 and ran ``make -k eco x_reset x_reset_case``
(synthesis to the flow's GDS, the repair stage, the four-state check).
When the repair stage had ended, the clone was brought forward to commit
1557c6f, whose changes from cac7828 are the timing ECO's slew session
(commit fb637ff), the ``make signoff`` target and documents; none is an
input of the flow or of the repair stage, and ``make teco`` found the
repair stage's stamp unchanged and skipped it. ``make teco`` then ran the
timing ECO, the record runs of both configurations wrote
``runs/signoff.csv`` (committed as f7d8c2a, with the views built beside
them), and the clone, brought forward to f7d8c2a, ran ``make signoff``:
it found every stage up to date and ran the two sign-off runs beside the
views and the own checks. ORFS merged the flow's GDS (variant ``base``)
again at the start of each of these ``make`` commands, by its own file
dates; the repair stage, the ECO and sign-off read the databases only.

The flow's and the repair stage's results are those of run r28: the
flow's final DEF and netlist are byte for byte r28's, and the repair
stage's log has r28's size to the byte.

1. Stages
=========

Times from the results' file times and the scripts' logs (UTC, 24
December).

================================ ============= ========
Stage                            Ended (UTC)   Elapsed
================================ ============= ========
start                            02:31:51      --
synthesis                        02:32:54      0 h 01
placement                        02:45:22      0 h 14
clock tree                       02:54:20      0 h 22
detailed routing                 03:31:52      1 h 00
flow GDS (variant ``base``)      03:37:29      1 h 06
post-route repair GDS (``eco``)  05:11:32      2 h 40
timing ECO GDS (``teco``)        06:29:19      3 h 57
record runs (functional, shift)  06:46:00      4 h 14
``make signoff`` (shift PASS)    07:48:30      5 h 17
functional sign-off on its own   08:38:01      6 h 06
================================ ============= ========

2. Timing ECO
=============

The ECO's rounds on its own extraction, one corner a session (ns; the
electrical column counts slew pins over their limit over the three modes
at slow; no capacitance or fanout pin was over):

===== ========================================= ======= ======= ======= ======== ====
Round Edits made after it                       Scan    Scan    func    Worst    Slew
                                                slow    fast    setup   hold     pins
                                                                slow    (fast)
===== ========================================= ======= ======= ======= ======== ====
0     g0 and g3 scan chains lose a buffer, g1   0.081   0.134   +0.109  +0.034   3
      gains one, clk_cfg +buf_2; one buf_2 at
      ``A_MEN``
1     g0 and g3 scan chains' last stage to      0.155   0.049   +0.089  +0.046   0
      buf_4, clk_cfg's to buf_1
2     none (margins: scan +0.015, clk_cfg       0.127   0.060   +0.116  +0.050   0
      +0.042)
===== ========================================= ======= ======= ======= ======== ====

Round 0's slew session named ``A_MEN`` at 0.659 ns (setup slack
+5.117 ns) and buffered it with ``sg13g2_buf_2`` at (1228.7, 709.6) um,
beside the macro. Round 1 met every timing target with no electrical
violator but missed the scan spread at slow (0.155 against 0.150 ns), so
round 2 made the chains' edits again; round 2 is the result, as in run
r30, whose rounds it follows figure for figure, with the buffer at
``A_MEN`` added. Its routing changed 4 cells and 8 nets and ended with no
router violation and no antenna fault. Hold cells take 2.48% of the cell
area (36,397 of 1,468,485 um2).

3. Own checks
=============

Run by ``make signoff`` beside the sign-off runs, every one passed:
placed and floorplan checks (utilization 54.5%, 0 failures), scan groups
(2,516, 2,517, 2,518 and 2,516 flip-flops, 25.0% each) and chains (16,
none across a group), the scan shift simulation on the final netlist, the
clock-tree check at slow and at fast on the views' extraction (0 failures
each: scan subtrees spread 0.127 ns at slow, limit 0.150, and 0.060 ns at
fast, limit 0.075; ``clk_cfg`` against ``clk`` +0.108 and -0.023 ns in
group 3, +0.059 and -0.025 ns over the block; group skews 0.589, 0.269,
0.730 and 0.320 ns at slow; all 14 SRAM leads in their windows, 0.386 to
0.596 ns at slow and 0.159 to 0.266 ns at fast; scan group stagger 1.708
ns and more from latest to earliest), layer densities, the views'
read-back against the flat block, the four-state reset check and every
bad input.

4. Sign-off
===========

The record runs wrote ``runs/signoff.csv`` (commit f7d8c2a): setup
+0.112 ns and hold +0.050 ns (run r28: +0.070 and +0.034 ns), routed cell
area 1,468,485 um2 (1,467,362), 171.79 mW at the functional workload
(171.76) and 53.76 mW at the shift workload (53.74); the bench's figures
are r28's.

``make signoff`` of commit f7d8c2a ran the two sign-off runs side by side
with the views and the own checks, as that commit's target did. Twenty
minutes in (about 07:07), the kernel's out-of-memory killer stopped the
functional run's process (8.9 GB resident of the machine's 47 GB); its
log ends after ``gatesim``, and it wrote no report. The shift run and the
own checks went on to their end, and ``make signoff`` failed on the
stopped run. The functional run was then run again on its own with the
same command, ``signoff run signoff/limestone.toml -D final=teco``, on
the same database and checkout (07:48 to 08:38). ``make signoff`` runs
them one after another again from commit 0497a25.

Verdicts:

    SIGNOFF PASS limestone-func: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

    SIGNOFF PASS limestone-shift: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

Both: DRC 3 of 3 with no marker (2,939 s alone), LVS 11 of 11 (269,133
instances, 87,716 nets, 517 ports), ``electrical`` 28 of 28, ``slack`` 45
of 45 (setup ``func`` +0.112 ns at slow, ``_267185_`` to
``u_hshear1.ring_write_data[10]``; +1.710 ns typical, +2.337 ns fast;
hold ``func`` +0.169, +0.105 and +0.050 ns; ``shift`` and ``capture``
hold +0.050 ns at fast), ``clocks`` 36 of 36, ``record`` 20 of 20,
``size`` (68,672 cells without buffers and ties; 86,949 placed cells,
54.5%), coverage 99.2% of lines and 98.5% of branches, mutants 26 of 30
and 18 of 20, ``gatesim`` 20 of 20, ``rtl`` and ``equiv`` 6 of 6. IR:
0.77% (9.23 mV) at 171.79 mW on the functional workload, 0.24% (2.86 mV)
at 53.76 mW on the shift workload, limit 1.6%.

What this run does not show: the sign-off of the two configurations did
not come from one ``make signoff`` command, as above; the throughput
misses (review findings H-01 and H-02, the pace-limited overlaps) and
the size stand in the pending list, since the RTL did not change.
