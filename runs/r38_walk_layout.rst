.. ==========================================================================
.. r38_walk_layout.rst  Layout of the row-pacing RTL with timed scan_en
.. ==========================================================================

============================================================
r38: layout of RTL 80d6e3b with the scan_en constraints
============================================================

Run r38 lays out the current RTL (commit 80d6e3b: the pacing of rows
without an owned window of run r36 and the walk order and marker lag of run
r37) with the constraints that time ``scan_en`` in ``shift`` and
``capture`` (run r35). It is ``make final`` of a checkout of the main branch
into an empty build folder at twelve threads, started at commit 80d6e3b.
The commits after it up to the one that holds this record change the
testbench, documents, the reference model's rule check, the Makefile's
sign-off target and the sign-off configuration, none of them an input of a
flow stage, so the stages' content stamps stand.

The machine ran other work beside the flow (the mutation run, a CI
equivalent and the bench simulations of runs r36 and r37), so the stage
times below are longer than run r32's and are not figures of the flow.

Flow
====

========================= ===================================================
Stage                     Result
========================= ===================================================
Synthesis to placement    scan groups 2,527, 2,527, 2,528 and 2,528 (10,110
                          flip-flops), chains of 631 or 632, one lockup latch
Clock tree                flow's ``func`` setup -0.115 ns at slow after its
                          repair (worst endpoint ``u_sequencer.s1_row[10]``)
Global route              0 overflow on every layer; worst setup -0.017 ns
                          against the repair's 0.1 ns margin
                          (``u_vshear.g_lane[5].u_interpolator.sum[6]``);
                          138 hold buffers
Detailed route            0 violations after three antenna rounds
Final report              worst setup +0.25 ns at slow, 0 TNS; 87,314 placed
                          cells without fill (1,471,072 um2 of standard
                          cells), 55% utilization with the macros
========================= ===================================================

The paths that the change adds, ``ring_blank`` into pass two's crossbar
select, the table walk's next-row span and the lag into the merge's row age,
are not among the worst paths of any stage.

Repair stage
============

The repair stage's own extraction of the flow's routed database, and of the
result of each pass, read (ns, worst of the mode; hold at fast):

======== ============ ============ ============ ============ ============ ============
Pass     func setup   func hold    shift setup  shift hold   capture      capture
         (slow)       (fast)       (slow)       (fast)       setup (slow) hold (fast)
======== ============ ============ ============ ============ ============ ============
before   +0.067       -0.068       +4.205       -0.045       +6.510       -0.200
pass 1   +0.078       -0.006       +3.534       -0.006       +5.633       -0.013
pass 2   +0.097       +0.053       +3.317       +0.056       +5.423       +0.029
pass 3   +0.119       +0.053       +3.316       +0.056       +5.424       +0.049
======== ============ ============ ============ ============ ============ ============

Sign-off checks on the flow's database
======================================

Sign-off ran with ``-D final=base`` on the flow's routed database, with
``--only`` (so each verdict reads SIGNOFF PARTIAL), to find faults of the
new RTL and constraints before the repair stage ended:

* ``structure`` 7 of 7, ``equiv`` 6 of 6 and ``gatesim`` 20 of 20.
* ``crossings`` failed 6 of 7 items: 66,818 crossings in ``shift`` with no
  entry, between the four scan groups. With ``scan_en`` no longer held at 1
  in ``shift``, the check takes it as 0 and finds the functional paths
  between groups, which ``shift.sdc`` bounds at 30 ns without hold, so the
  scan clocks are not timed together there. In shift every flip-flop takes
  its scan input and no chain crosses a group, so the paths carry no shift
  data. The sign-off configuration now lists them for mode ``shift`` alone
  with scheme ``other`` and that reason, and the check then passed 8 of 8
  on the same database, with 71,182 crossings under the entry printed as not
  verified.
* ``power`` 4 of 4: 174.9 mW on the functional workload at the typical
  corner (run r32: 171.79 mW), activity from 9,127 to 151,608 ns.
* ``ir`` 2 of 2: 0.775% (9.3 mV) on ``VDD`` and 0.767% on ``VSS`` against
  1.6%.
* ``sdc``, ``constrained`` and ``exceptions`` pass, with 84,439 timed and
  28,244 excepted endpoints.

Timing ECO
==========

The timing ECO ran on the repair stage's database in a later session, from
a new checkout of the same commit's inputs beside the same build folder.
The flow's own make decides by dates, and the new checkout's files were
newer than the build, so ``make final`` began synthesis again; it was
stopped within two minutes, before any stage's database was written. The
flow now has a content stamp of its own (``finish_stamped``, commit
e98b051). Its stamp for this build folder was written after synthesis of
the checkout in a folder of its own gave a netlist and constraints byte for
byte equal to run r38's, and no flow input differs from commit 80d6e3b. The
repair stage's stamp stood, so it was skipped.

Each round extracts the database at each corner in a session of its own
and times every mode at both corners (ns, worst of the mode):

======== ============ ============ ============ ============ ============ ============
Round    func setup   func hold    shift setup  shift hold   capture      capture
         (slow)       (fast)       (slow)       (fast)       setup (slow) hold (fast)
======== ============ ============ ============ ============ ============ ============
0        +0.119       +0.050       +3.316       +0.049       +5.424       +0.039
1        +0.118       +0.060       +3.310       +0.060       +5.454       +0.049
======== ============ ============ ============ ============ ============ ============

Round 0 (the repair stage's database as it is) read no electrical violator
and met every timing target, but its scan subtrees spread 0.076 ns at fast
against the own limit of 0.075 ns (0.064 ns at slow). Round 1 therefore made
the scan clock chains' edits that best hold that spread at both corners
(``u_clock_mux_g1.u_mux``'s and ``u_clock_mux_cfg_g3.u_mux``'s chain buffers
swapped to ``sg13g2_buf_4``, ``u_clock_mux_g3.u_mux``'s to ``sg13g2_buf_1``,
and ``u_clock_mux_g0.u_mux``'s removed) and one repair session a mode. The
``clk_cfg`` chain of group 3 kept its cells (margin +0.036 ns, no trial edit
better). Round 1 met every target with no electrical violator, with clock
chain margins of +0.036 ns (``clk_cfg``) and +0.037 ns (scan), and is the
result (``teco/6_final``, picture ``r38_teco_routed.png``). The stage took
from 08:36 to 09:45 at twelve threads, with a synthesis of one thread beside
it for the first ten minutes.

.. image:: r38_teco_routed.png
   :width: 900

Views and own checks
====================

``make signoff SIGNOFF_FLAGS=--record`` then built the views and ran the own
checks on the timing ECO's database; every check passed and every bad
input failed as it must:

* Floorplan and placed checks: core 2,683.68 x 1,916.46 um (aspect 1.400),
  utilization 54.9% against 53.0% (-6 / +2 points), 14 macros fixed on the
  grid, pins on their edges, five ``TopMetal2`` taps a rail north and south.
* Scan: 10,110 scan flip-flops, groups of 2,527, 2,527, 2,528 and 2,528
  (25.0% each), 16 chains, none crossing a group, every one ending on a
  flip-flop that is no synchronizer's first stage; ``SCAN SHIFT PASS``
  through every chain of the final netlist. The views' chain table gives
  chains 0 to 2, 4 to 6 and 8 to 15 632 flip-flops and chains 3 and 7 631,
  with the one lockup latch in chain 13: the chains that the flow stitched.
* Clock trees, slow: group skews 0.649, 0.251, 0.583 and 0.237 ns
  (``clk_cfg`` 0.335, limit 0.752); ``clk_cfg`` +0.114 ns from ``clk`` in
  group 3 and +0.108 ns over the block (limit 0.150); the 14 SRAM clocks
  lead their launching registers by 0.437 to 0.650 ns (window 0.30 to
  0.80); stagger between scan groups 1.958, 2.196 and 1.891 ns from latest
  to earliest (limit 1.25); scan subtrees spread 0.113 ns (limit 0.150).
* Clock trees, fast: group skews 0.304, 0.099, 0.264 and 0.109 ns
  (``clk_cfg`` 0.134, limit 0.376); ``clk_cfg`` -0.031 ns in group 3 and
  -0.006 ns over the block (limit 0.075); SRAM leads 0.187 to 0.287 ns
  (window 0.15 to 0.40); stagger 2.170, 2.394 and 2.261 ns; scan subtrees
  spread 0.028 ns (limit 0.075).
* Hold buffers: 2,375 cells, 38,776 of 1,487,030 um2 of standard-cell area
  (2.61%, limit 10%).
* Layer density of the GDS (``make density``, no fill): Activ 32.2%,
  Metal1 25.5%, Metal2 16.5%, Metal3 21.5%, Metal4 14.3%, Metal5 9.3%,
  TopMetal1 10.3% and TopMetal2 15.1% over the die. Activ and Metal1 to
  Metal5 lie below the die rule's minimum, which the chip's fill is to
  meet (integration notes); the block carries no fill.
* Read-back of the views: every mode at every corner within 0.005 ns and
  each output's net delay (926 checks in ``func``, 994 in ``shift`` and
  ``capture``).

Sign-off
========

The functional sign-off, ``signoff run signoff/limestone.toml -D
final=teco --record``, ran from 10:11 to 12:03 and read **SIGNOFF PASS
limestone-func**: 29 checks passed, and frozen, rebuilt, levels, faults and
record had nothing to judge (record wrote its 18 figures to
``runs/signoff.csv``). Its ``drc`` took 6,661 s, most of it one deck
(``extra0``), against about 2,700 s in runs r15 to r19; a CI equivalent ran
beside it for 25 minutes. Excerpts (worst of each mode and corner, ns):

======== ======= ======================================= =====================================
Mode     Corner  Setup                                   Hold
======== ======= ======================================= =====================================
func     slow    +0.123 (``u_sequencer.frame_rows[14]``  +0.181
                 to ``u_output_row.rows_started[15]``)
func     typ     +1.725                                  +0.108
func     fast    +2.343                                  +0.060 (``u_vshear.word_offset[0]``
                                                         to ``u_hshear3`` window offset)
shift    slow    +3.532                                  +0.289
shift    typ     +7.345                                  +0.167
shift    fast    +9.365                                  +0.060
capture  slow    +5.636 (``scan_en`` to a die-table      +0.289
                 clock gate's ``SCE``)
capture  typ     +9.642                                  +0.147
capture  fast    +11.872                                 +0.049 (``u_sequencer.s3_wm1[2]``
                                                         to ``s4_wm1[2]``)
======== ======= ======================================= =====================================

* ``scan_en`` (10,370 scan-enable pins timed for setup in ``shift`` and
  ``capture``): worst setup +3.762 ns in ``shift`` and +5.636 ns in
  ``capture`` at slow; worst hold +1.144 ns in ``shift`` (2,785 pins of
  group 3, the group that ``shift.sdc`` times it against) and +0.638 ns in
  ``capture`` at fast (all 10,370 pins), read from the timing tables of the
  run.
* ``electrical`` 28 of 28, no pin over its slew, capacitance or fanout
  limit in any mode or corner, every port buffered; ``clocks`` 36 of 36,
  port skew at most 0.457 ns against 0.5 or 1.2 ns, clock slew at most
  129 ps against 150 ps at typical.
* ``drc`` 3 of 3 (862 rules, no marker; layer density not judged by the
  deck run), ``lvs`` 11 of 11 (269,353 instances, 89,043 nets, 517 ports),
  ``antenna`` no net over its ratio, ``routing`` 6 of 6 (0 opens of 88,117
  signal nets, 0 violations, 5.95 m of wire), ``grid`` 7 of 7.
* ``placement``: 88,363 placed cells, 1,487,030 um2 of standard cells,
  54.9% utilization with the macros; ``size`` 69,483 cells without buffers
  and ties (at most 96,000).
* ``power`` 175.4 mW on the functional workload at typical; ``ir`` 0.778%
  (9.34 mV) on ``VDD`` and 0.769% on ``VSS`` against 1.6%.
* ``crossings`` 8 of 8 (71,182 paths between scan groups in ``shift``
  under the entry of scheme ``other``, printed as not verified);
  ``sdc`` 30 of 30, ``constrained`` 26 of 26, ``exceptions`` 3 of 3, with
  84,440 timed and 28,246 excepted endpoints.
* ``bench`` 14 of 14, ``coverage`` 99.2% of lines and 98.6% of branches,
  ``mutants`` 26 of 30 and 18 of 20, ``gatesim`` 20 of 20, ``equiv`` 6 of
  6, ``rtl`` 7 of 7, ``structure`` 7 of 7.

The shift configuration ran in a second checkout of the same commit whose
``build`` links to the same build folder, from 11:55 to 13:35. At 11:53 the
shell of ``make signoff`` was stopped and its functional run left to end
alone, so that the shift run could start beside that run's last deck, one
KLayout process, rather than after it; the two runs' full check sets did
not run side by side, which ran out of memory on run r32. Its command is
the one that ``make signoff`` gives:
``signoff run signoff/limestone.toml -D final=teco -D ir=shift -D
ir_run=test=scan -D ir_from=shift_from_ns -D ir_to=shift_to_ns --record``.
It read **SIGNOFF PASS limestone-shift**, 29 checks passed, with the same
timing, layout and decks as the functional run (``drc`` 6,075 s) and the
shift workload's ``power`` 54.73 mW and ``ir`` 0.234% (2.81 mV) on ``VDD``
and 0.234% on ``VSS``. Its 18 figures were taken into ``runs/signoff.csv``
beside the functional run's.

State
=====

Run r38 is signed off: SIGNOFF PASS limestone-func and SIGNOFF PASS
limestone-shift on the timing ECO's database of RTL 80d6e3b, every mode at
every corner, with every own check passing on the same database.
