.. ==========================================================================
.. r19_hold_mend_feeds.rst  Hold mend, SRAM feeds and capacitance buffers
.. ==========================================================================

=====================================================================
r19 and r20: hold mend, SRAM feeds of their own, capacitance buffers
=====================================================================

Runs r19 and r20 build the design from a clean clone. The flow's stages ran
once, ``make finish`` in the clone of commit 2fbd116 with an empty build
folder (1 h 05 min at twelve threads); their inputs did not change after
that commit. The clone was then brought to the run's commit, whose changes
lie in the post-route repair stage (``flow/eco.tcl``, ``flow/eco.mk``) and
the documents only, and ``make signoff`` ran as one command: the repair
stage, the hand-off views, the own checks, sign-off and the shift
workload's IR variant. Run r19 is that command at commit 43a8224, which
stopped in the repair stage's second pass, and run r20 the same at commit
2551a20. All runs used twelve threads.

The flow's final netlist and DEF of this clone equal those of run r16
(``6_final.v`` and ``6_final.def`` without their date lines have the same
MD5 sums), so the flow's stages repeat exactly from a clean checkout.

1. Changes to the repair stage
==============================

Each change answers a miss of run r18 (record of runs r17 and r18). Before
the runs, each new step was tried by hand as a session of the stage on run
r18's repaired database, on the stage's own extraction (plan, section
11.5):

* Hold mend. Each repair round ends by giving every hold endpoint that
  ``repair_timing`` leaves under the 0.05 ns margin a delay cell of its own
  at its data pin, the smallest of ``sg13g2_buf_1`` and
  ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` that brings it to the margin, kept
  only while the delay that it adds at slow stays below the endpoint's
  functional setup slack less 0.1 ns. On r18's database the resizer had
  stopped (RSZ-0064) at ``u_sequencer.s4_sv[1]``, whose data net's driver
  has 0.87 ns of functional setup slack and lay under the later passes' 3.0
  ns guard, although the endpoint itself has 5.4 ns. Trial: capture hold at
  fast from -0.013 to +0.051 ns with eleven cells.
* Capacitance buffers. Standard-cell outputs whose extracted load at slow
  exceeds 90% of their Liberty limit get an ``sg13g2_buf_4`` beside them.
  Trial: eight outputs at 273 to 299 fF buffered, the register that
  sign-off had read at 302.1 fF among them.
* SRAM feeds of their own. An SRAM whose clock still leads its launching
  registers by more than 0.1 ns less than the 0.5 ns target gets a clock
  buffer of its own beside the driver of a higher net of its tree. Trial:
  six macros fed so, leads of 0.385 to 0.582 ns at slow on the placement
  estimate.
* ``clk_cfg`` at both corners. The ``clk_cfg`` chain takes one more buffer,
  or one less, where that lowers the worst of its balances at slow and fast.
  Trial: one ``sg13g2_buf_1``, worst balance from 1.26 to 0.83 of the
  limits on the estimate.

2. Run r19 (commit 43a8224)
===========================

The first pass ran through; the feed step fed seven SRAMs from higher nets,
the capacitance step buffered nine outputs, and the pass's extraction read:

.. code-block:: text

   mode     corner  stage   WNS (ns)   TNS (ns)  hold (ns)  slew  cap  fanout
   func     slow    pass1    -0.119     -0.303     0.156      2    0      3
   func     fast    pass1     2.333      0.000     0.015      0    0      3
   shift    fast    pass1     9.368      0.000    -0.000      0    0      3
   capture  fast    pass1    18.142      0.000    -0.043      0    0      3

In the second pass, the nearby-net feed step of run r18 moved five SRAM
clock buffers off the feeds of their own that the first pass had given them
(leads of 0.33 to 0.38 ns on the extraction) to tree nets that left three
of them at 0.19 ns. The five feed buffers then drove nothing, and detailed
routing stopped on their outputs (DRT-0222, "Pin sram_feed_3/X is not
visited by any guide"). The fix (commit 2551a20): the later passes feed
short leads from higher nets only, feed buffers that drive nothing are taken
out, the edit aims 0.08 ns beyond the target since the first pass's new
feeds read 0.055 to 0.124 ns shorter on the routed extraction than on the
placement estimate, and the feed buffer is an ``sg13g2_buf_8``, whose input
loads the ancestor net half as much as an ``sg13g2_buf_16``'s. A trial of
the clock session on that pass's input fed eleven macros and left no idle
buffer.

3. Run r20 (commit 2551a20)
===========================

The stage's own figures at each pass, from the extraction of its routed
result (``5_4_eco_figures.tsv``):

.. code-block:: text

   mode     corner  stage   WNS (ns)   TNS (ns)  hold (ns)  slew  cap  fanout
   func     slow    before   -0.430     -8.218    -0.062      8    7     18
   func     slow    pass1    -0.121     -0.180     0.141      2    0      3
   func     slow    pass2    -0.150     -0.320     0.166      2    0      1
   func     slow    after    -0.515     -8.736     0.166      2    0      0
   func     fast    after     2.377      0.000     0.051      0    0      0
   shift    fast    pass1     9.350      0.000     0.003      0    0      3
   shift    fast    after     9.378      0.000     0.054      0    0      0
   capture  fast    pass1    18.153      0.000    -0.045      0    0      3
   capture  fast    pass2    18.154      0.000     0.028      0    0      1
   capture  fast    after    18.111      0.000     0.047      0    0      0
   router violations 0, antenna nets 0, open nets 0 after the stage
   hold buffers   1.72% before, 2.65% after of the standard-cell area

The hold mend placed 12 and 1 delay cells in the second pass's capture
round and one in its shift round, and the capture hold of the routed
result went from -0.045 ns after the first pass to +0.047 ns. Setup broke
in the last pass. Its clock session trimmed the ``clk_cfg`` chain at slow
and set it again for both corners, and fed one SRAM anew; its first
functional round opened at -0.150 ns and closed at +0.009 ns, its setup
repair swapping pins on nine cells and inserting one buffer, on placement
estimates for the nets that it changed, and its last round closed at
+0.103 ns. The extraction of the routed pass read -0.515 ns
(TNS -8.736 ns) on the die table's clock-gate enables from the port
``cfg_wvalid``, whose size-1 buffers drive 0.16 to 0.19 pF there
(``place33412``, 0.186 pF at 1.180 ns of slew).

Sign-off (``make signoff``, with the pending rows of commit 2551a20):

.. code-block:: text

   PASS  lock, design, placement, size, bench, structure, antenna, grid,
         equiv, crossings, parasitics, macros, corners, mutants (26 of 30,
         18 of 20), coverage (99.2% lines, 98.5% branches), exceptions,
         constrained (26 of 26), clocks (36 of 36), sdc (30 of 30), gatesim
         (18 of 18), power (172.36 mW), routing (6 of 6)
   FAIL  electrical   28 of 29 items passed: every electrical item passes,
                      and the pending row limestone:electrical fails since
                      nothing fails under it
   OPEN  slack        44 of 45 items passed: setup func slow -0.42496 ns,
                      cfg_wvalid to u_die_table.g_lane[121].u_gate.u_gate/GATE,
                      43 of 22006 endpoints, 3.424 ns in all
   PASS  rtl, ir (0.76%, 9.08 mV), lvs (11 of 11), goals, record (20 of 20)
   PASS  drc          3 of 3 items passed, 2656 s (no marker; density was
                      not checked)
   SIGNOFF FAIL limestone-func (not signed off): 28 passed; failed:
   electrical; open: slack; not applicable: frozen, rebuilt, levels, faults

The shift workload's static IR variant passed power and ir (54.03 mW, worst
0.24%, 2.88 mV; SIGNOFF PARTIAL, as it judges only those two). ``make
signoff`` took 2 h 34 min and ended with exit status 2, since sign-off and
the own clock-tree check failed.

Hold is met in every mode at every corner: ``func`` +0.168, +0.095 and
+0.036 ns at slow, typical and fast, ``shift`` and ``capture`` +0.051 ns at
fast. Setup misses only in ``func`` at slow, in the ``clk_cfg`` path group
(the ``clk`` group's worst is +0.015 ns), and is met in ``shift`` and
``capture`` and at typical and fast. No pin is over a slew, capacitance or
fanout limit. ``runs/signoff.csv`` holds the figures of ``signoff run
--record --only lock,design,bench,size,placement,routing,power,slack,
exceptions,sdc,constrained --out build/signoff/record``, started beside
the sign-off on the same database once the stage had written its GDS.

The own checks on the views' extraction (``make final_checks``):

.. code-block:: text

   PASS  utilization 54.6% against 53.0% (-6.0 / +2.0 points at this stage)
   PASS  group skews 0.473, 0.381, 0.473, 0.337 ns and clk_cfg 0.451 ns
         (limit 0.752); fast 0.235, 0.200, 0.208, 0.163, 0.218 (limit 0.376)
   PASS  clk_cfg against clk +0.110 ns over the block, +0.039 in group 3
         (limit 0.150); -0.020 ns over the block at fast (limit 0.075)
   FAIL  group 3 mean insertion clk 1.632 ns, clk_cfg 1.549 ns, -0.083
         apart at fast (limit 0.075)
   PASS  SRAM leads, all 14: 0.369 to 0.711 ns at slow (window 0.30 to
         0.80), 0.161 to 0.324 ns at fast (window 0.15 to 0.40)
   PASS  stagger 1.980, 2.223, 1.989 ns latest to earliest (limit 1.25)
   PASS  scan clock insertion of the 5 subtrees spreads 0.101 ns (limit
         0.150); fast 0.074 ns (limit 0.075)
   PASS  hold buffers 2,386 cells, 2.64% (limit 10.0%)
   PASS  16 chains of 628 or 629 flops; SCAN GROUPS PASS, SCAN SHIFT PASS
   PASS  READBACK func, shift and capture at slow, typical and fast
   PASS  X RESET PASS, and the bad case rejected

4. Trial of a fourth pass
=========================

One more pass without clock or macro-pin edits was started by hand on run
r20's repaired database (the stage's own sessions, six threads, in a
variant folder of its own). Its extraction read the database as the stage
had (setup -0.513 ns), and its first functional round stopped with signal
11 in ``repair_timing`` (``odb::dbInst::swapMaster`` calling the global
router's ``addDirtyNet``). The pass was not run further.

5. Not run or not done
======================

* The flow's stages ran at commit 2fbd116 and were not run again at the
  runs' commits, since none of their inputs changed; ``make signoff`` ran
  as one command at each run's commit on that build folder.
* The trial of the fourth pass stopped as above; the cause of the crash was
  not found.
* ``doc/integration.rst`` still gives run r12's figures for the views of
  release 1.0. The views of run r20 were built and read back, and are not
  transcribed.
