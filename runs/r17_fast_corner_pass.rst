.. ==========================================================================
.. r17_fast_corner_pass.rst  Repair at sign-off's fast corner, macro pins
.. ==========================================================================

=====================================================================
r17 and r18: repair at sign-off's fast corner, macro pins
=====================================================================

Runs r17 and r18 rebuild the post-route repair stage on the flow's database
of run r16, whose stages were copied with their dates into a work tree of
each run's commit, so that ``make`` found them current. Of the files that
the flow's stages read, only ``flow/cts_clock_groups.tcl`` changed after run
r16 (commit e767d17), in procedures that only the repair stage calls. The
hand-off views' fast-corner factors changed too, and the views were built
afresh. Run r17 is the
repair stage at commit d13053f, which ended with an error in its last step,
and run r18 the stage at commit 63102e3 with the sign-off of its database.
All runs used twelve threads.

1. Cause of the fast-corner hold gap
====================================

Run r16's sign-off read ``func`` hold at -0.035 ns at the fast corner, where
the repair stage's own extraction read +0.029 ns. Both timed the same final
database with the same Liberty and constraints in one OpenROAD session a
corner. The stage's fast SPEF scaled resistance by 0.80, coupling by 0.90
and ground capacitance by 0.86 (the kit's minimum rule set), while the units
of sign-off's fast SPEF hold capacitance x 0.88 and resistance x 1.0. The
worst path's capture clock reached the sequencer register at 1.68 ns on
sign-off's parasitics and 1.57 ns on the stage's, 0.04 ns of it on the
``clk`` port net alone (197 fF). The same database extracted with the
kit's rules at 1.00, 0.88 and 0.88 read:

.. code-block:: text

   SPEF                                   worst func hold at fast
   sign-off's fast extraction             -0.03518 ns
   repair stage, kit minimum (r16)        +0.02890 ns
   repair stage, 1.00 / 0.88 / 0.88       -0.03518 ns

The stage and the hand-off views now take these factors at the fast corner
(``flow/views.mk``). The slow corner keeps the kit's maximum, which read
setup 0.010 ns worse than sign-off on r16.

2. Tries at commits cc61846, 3dc31d8 and 8410d3f
================================================

Three tries of run r17 stopped early and each led to a fix:

* cc61846: the macro-output step found none of the ten macro outputs over
  57.6 fF, since the database escapes the brackets of instance names. The
  pins are now found through the timer.
* 3dc31d8: the capacitance report of the macro step stopped with EST-0104
  (inconsistent parasitics state) in the second pass's clock session, after
  the ``clk_cfg`` chain trim had removed two buffers. The macro edits moved
  to a session of their own.
* 8410d3f: that session stopped with EST-0104 at the report after the tie
  edits. The report now comes first and the tie edits last.

3. Run r17 (commit d13053f)
===========================

The first pass split 104 macro pins from 29 tie nets that also drove
register resets, gave 10 macro outputs a buffer, and moved six SRAM feeds.
Its capture round added 600 hold buffers against a capture hold miss of
-0.326 ns at fast, which the kit's minimum factors had read at -0.126 ns on
r16. The stage's own figures at each pass, from the extraction of its
routed result:

.. code-block:: text

   mode     corner  stage   WNS (ns)   TNS (ns)  hold (ns)  slew  cap  fanout
   func     slow    before   -0.430     -8.218    -0.062      8    7     18
   func     slow    pass1    -0.172     -0.369     0.038      2    0      3
   func     slow    pass2    -0.426    -33.291     0.165      2    1      1
   func     slow    after    -0.406    -51.776     0.162      2    1      0
   func     fast    before    2.299      0.000    -0.113      2    1     18
   func     fast    pass1     2.337      0.000    -0.051      0    0      3
   func     fast    pass2     2.335      0.000     0.037      0    0      1
   func     fast    after     2.331      0.000     0.045      0    0      0
   capture  fast    before   18.127      0.000    -0.165      2    1     18
   capture  fast    pass1    18.153      0.000    -0.028      0    0      3
   capture  fast    pass2    18.153      0.000     0.028      0    0      1
   capture  fast    after    18.152      0.000     0.011      0    0      0
   hold buffers   1.72% before, 2.76% after of the standard-cell area

Hold was met at fast in every mode by the third pass, on an extraction that
equals sign-off's there, and no macro pin was over its limit. Setup broke in
the second pass. Its capture round added 54 hold buffers, and the next
functional round opened at -0.855 ns (TNS -157.8 ns) where the round before
had closed at +0.117 ns. The worst path of the second pass's extraction ran
from a pass-one register of group 1 to one of group 0 through four
``sg13g2_dlygate4sd3_1`` cells of that capture round (``hold44465`` to
``hold44468``, 0.59 to 0.75 ns each at slow). Without them the path had
some 2.2 ns of setup slack, and the 0.75 ns guard held none of its nets. The last step routed one open clock net again and stopped on one
antenna net, so the run has no final database and was not signed off.

The SRAM feed step moved line-buffer macros 1 and 3 one tree level later in
the first pass (leads of 0.77 ns) and one level earlier again in the second
(0.24 ns). Five macros (output-row 0 and 1, line-buffer 5 to 7) found no
nearer feed at leads of 0.26 to 0.27 ns.

4. Run r18 (commit 63102e3)
===========================

The test-mode rounds of the second and later passes hold every net with
less than 3.0 ns of functional setup slack, four delay cells at slow, and the
open-net step repairs antennas as the routing step does.

The stage's first pass repeated run r17's to the picosecond. In the later
passes the guard held some 52,100 nets in the test-mode rounds, and the
capture rounds added 52 and 37 hold buffers where r17's second pass had
added 54. The stage's own figures:

.. code-block:: text

   mode     corner  stage   WNS (ns)   TNS (ns)  hold (ns)  slew  cap  fanout
   func     slow    pass1    -0.172     -0.369     0.038      2    0      3
   func     slow    pass2     0.031      0.000     0.165      2    1      0
   func     slow    after     0.101      0.000     0.164      2    0      0
   func     fast    pass1     2.337      0.000    -0.051      0    0      3
   func     fast    after     2.336      0.000     0.047      0    0      0
   shift    fast    after     9.389      0.000     0.045      0    0      0
   capture  fast    pass1    18.153      0.000    -0.028      0    0      3
   capture  fast    pass2    18.153      0.000    -0.028      0    0      0
   capture  fast    after    18.152      0.000    -0.013      0    0      0
   router violations 0, antenna nets 0, open nets 0 after the stage
   hold buffers   1.72% before, 2.77% after of the standard-cell area

The two slew pins at the stage's slow corner are ``A_DIN[19]`` of
line-buffer macros 4 and 6, at 0.61 ns against 0.595 with the stage's
resistance x 1.2.

Sign-off of run r18's database (``signoff run`` on variant ``eco``, started
with the views and own checks once the stage had ended), with the pending
rows of commit 63102e3 in force:

.. code-block:: text

   PASS  lock, design, placement, bench, size, structure, antenna, grid,
         equiv, macros, parasitics, coverage (99.2% lines, 98.5%
         branches), crossings, corners, mutants (26 of 30, 18 of 20),
         exceptions, constrained, sdc, gatesim (18 of 18), power
         (172.04 mW), routing (0 violations, 0 opens, 0 shorts), ir (0.76%,
         9.07 mV), rtl, lvs (11 of 11), goals, record (20 of 20)
   PASS  clocks       36 of 36 items passed (clock slew 131.1 ps at typical)
   PASS  drc          3 of 3 items passed, 3026 s (862 rules, no marker;
                      density was not checked)
   OPEN  slack        44 of 45 items passed: hold capture fast -0.017349 ns,
                      u_sequencer.s3_sv[1] to u_sequencer.s4_sv[1], 1 of
                      20373 endpoints
   OPEN  electrical   25 of 28 items passed: capacitance at slow in each
                      mode, u_pattern_cache.g_macro[1].u_sram.rdata[51] Q
                      302.1 fF (at most 300)
   SIGNOFF OPEN limestone-func (not signed off): 28 passed; open: slack,
   electrical; not applicable: frozen, rebuilt, levels, faults

Setup is met in every mode at every corner (``func`` at slow +0.075 ns),
``func`` hold at fast is +0.037 ns and ``shift`` hold at fast +0.047 ns.
Sign-off's own note on the parasitics reads "IHP_rcx_patterns.rules is
nominal only: max and min RC are its capacitance times 1.12 and 0.88". No
pin is over its slew limit. ``record`` passed because ``signoff run
--record --only lock,design,bench,size,placement,routing,power,slack,
exceptions,sdc,constrained --out build/signoff/record`` ran beside it on the
same database and wrote ``runs/signoff.csv`` before the check compared it.
The shift workload's static IR variant passed power and ir (53.99 mW,
worst 0.24%, 2.88 mV; SIGNOFF PARTIAL, as it judges only those two).

The capture miss runs from a sequencer register of group 3 to one of group
1, whose clock reaches it 0.25 ns later at fast, across 0.25 ns of
inter-clock hold uncertainty. The stage's own extraction read -0.013 ns
there after its last pass, so the guard of the later passes left it. The
capacitance pin is a read-data register of pattern-cache macro 1's wrapper
that the stage's extraction read under 300 fF.

The own checks on the views' extraction (``make final_checks``):

.. code-block:: text

   PASS  utilization 54.7% against 53.0% (-6.0 / +2.0 points at this stage)
   PASS  group skews 0.449, 0.382, 0.454, 0.311 ns and clk_cfg 0.440 ns
         (limit 0.752); fast 0.239, 0.200, 0.223, 0.145, 0.210 (limit 0.376)
   PASS  clk_cfg against clk +0.023 ns over the block, -0.069 in group 3
         (limit 0.150)
   FAIL  group 3 mean insertion clk 1.632 ns, clk_cfg 1.510 ns, -0.123
         apart at fast (limit 0.075)
   PASS  stagger 2.041, 2.082, 2.044 ns latest to earliest (limit 1.25)
   PASS  scan clock insertion of the 5 subtrees spreads 0.054 ns (limit
         0.150); fast 0.054 ns (limit 0.075)
   FAIL  SRAM leads, slow: line-buffer macros 5, 6, 7 at 0.258 to 0.262 ns,
         output-row macros 0 and 1 at 0.252 and 0.253 ns (window 0.30 to
         0.80); fast: the same five at 0.101 to 0.111 ns and pattern-cache
         macro 2 at 0.148 ns (window 0.15 to 0.40)
   PASS  hold buffers 2,503 cells, 2.77% (limit 10.0%)
   PASS  16 chains of 628 or 629 flops; SCAN GROUPS PASS, SCAN SHIFT PASS
   PASS  READBACK func, shift and capture at slow, typical and fast
   PASS  X RESET PASS, and the bad case rejected

The ``clk_cfg`` balance of group 3 at fast read -0.061 ns on run r16's
views, whose fast SPEF took the kit's minimum resistance, and the second
pass trimmed two buffers from that chain at slow.

5. Not run or not done
======================

* The flow's stages were not run again. They are run r16's, with the dates
  of that run, and ``make signoff`` was not run as one command: run r18's
  stage, views, own checks and sign-off were started one after another by
  hand in one work tree, with ``make -o eco -o finish`` for the checks so
  that the stage did not run twice.
* Run r17's database was not signed off, and its own checks were not run.
* The hand-off views of release 1.0 and ``doc/integration.rst`` still give
  run r12's figures. The views of run r18 were built and read back, and are
  not transcribed.
* The clock-tree edits balance the ``clk_cfg`` and scan chains at the slow
  corner only, which leaves the capture miss and the group 3 ``clk_cfg``
  balance at fast.
