.. ==========================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ==========================================================================

=====================
Design review results
=====================

1. Scope
========

The plan was reviewed against the requirements alone, by working concrete
cases through it. A second review of the plan and the specification followed
and added the cases R-01 to R-05. Each finding below gives the failing case,
its severity, the fix taken into the plan or the specification, and the test
or run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``) unless another check is named.

2. Findings
===========

The table lists every finding in the order in which it was raised.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Two 1,024-pixel dies with 32-pixel guard bands overlapping cost 280
       cycles against 272, and stacked segments need 512 words against 272.
     - serious
     - Pass one has two datapaths. Segments follow each other with no setup
       cycles. Passes two and three process each word column once under the
       owner rule. Side-by-side overlap is bounded at 4 words.
     - ``workload``: ``FIGURE row_overhead_cycles`` over rows with side-by-side
       overlaps, stacked segments and a four-die corner
   * - DR-02
     - One line-buffer row cannot hold two dies' pass-one pixels in an
       overlap, so die A's vertical shear worked on die B's pixels.
     - serious
     - The ring row keeps the larger pass-one level. Passes two and three use
       the owner's parameters. Specification section 3.6 states the deviation
       and the model follows the same rule.
     - ``workload``: every overlap pixel compared with the model
   * - DR-03
     - The throughput figure charged a blank row with the next row's merge,
       and a one-segment row followed by a two-segment row gave N = 8.
     - serious
     - Each interval is charged to the row whose first beat ends it. A row
       without owned windows streams zeros without taking a buffer.
     - ``workload``: streets of blank rows between die rows
   * - DR-04
     - The phase-0 coefficient 128 does not fit 8-bit signed, and as -128 it
       stamps a zero-shift die blank.
     - serious
     - Coefficients are 9-bit signed and each phase sums to 128.
     - ``basics``: a zero-shift die reproduces the pattern, level 15
       included, and every phase is exercised against the model
   * - DR-05
     - With pass one writing behind the read address, a segment left of the
       previous one's end read row y+4 in place of y-4.
     - minor
     - The vertical window is seven rows and pass one writes the eighth ring
       row, which pass two never reads.
     - ``basics``: a lane at row offset -2 and phase 15 at a segment boundary
   * - DR-06
     - A configuration reset in mid-frame cleared control flops near a
       ``clk`` edge and the live die table. A core reset raised a false
       interrupt.
     - serious
     - The die table has no reset and refuses writes while a frame runs. The
       engine latches frame fields at start. Both domains reset
       synchronously (see R-04).
     - ``core_reset`` and ``cfg_reset``: each reset alone in mid-frame, no false interrupt, an
       access in the first cycle after each reset ends
   * - DR-07
     - After a core reset, power-up or a BIST run the output buffers held old
       pixels that the first rows merged onto.
     - serious
     - Both output buffers are cleared after every core reset and BIST run.
       Pass one writes blank ring rows at frame start.
     - ``core_reset`` and ``bist``: a frame after each compared with the model;
       gate-level runs start from random memory contents
   * - DR-08
     - Scan flops and clock gates keep their D and GATE checks in shift, so
       logic between groups failed the 2.5 ns stagger.
     - serious
     - The shift SDC bounds paths between different scan clocks with a
       commented ``set_max_delay`` and ``set_false_path -hold``.
     - sign-off timing in ``shift`` at both corners; chain flush simulation
   * - DR-09
     - Sixteen dies at a 128-pixel pitch with 8-pixel overlaps took 414
       cycles against 384.
     - serious
     - No setup cycles between segments, and pass one decoupled from pass two
       by the eighth ring row. Specification section 6 derives the worst row.
     - ``workload``: dense panel of 16 dies
   * - DR-10
     - At LANES = 6 a row without segments read N = 0.7.
     - minor
     - The figure uses the ceiling of 2,048 / LANES.
     - specification section 6.1
   * - DR-11
     - ``clk_cfg`` can trail ``clk`` at the pins by about 0.15 ns.
     - minor
     - 0.2 ns is added to the setup and hold uncertainty between the two
       clocks, and the integration notes bound the pin skew.
     - sign-off timing in ``func``; integration notes
   * - DR-12
     - A 62 um cache pin channel could not hold the capture, write and BIST
       logic.
     - serious
     - North tier of about 350 um with a 90 um channel.
     - placed density and congestion maps under runs/
   * - DR-13
     - The gap between line-buffer columns could not hold the crossbar and
       the vertical interpolators.
     - serious
     - Only the crossbar multiplexers sit in the gap. The interpolators sit in
       the centre band.
     - placed density and congestion maps under runs/
   * - DR-14
     - SRAM data pins run along the whole lower edge.
     - minor
     - Channel rows and tracks are sized for pins along the full edge.
     - global-route congestion map of the channels
   * - DR-15
     - The cache block centred at x = 800 um ran 4.5 um off the core.
     - minor
     - The block is placed from the west core edge.
     - floorplan check: macros inside the core, halos
   * - DR-16
     - Gated and free clock branches can differ by more than the 120 ps that
       shift hold tolerates.
     - minor
     - Chains follow one gate branch at a time, gated branches are balanced,
       SRAM clocks are taken early.
     - skew per group and hold-buffer share scripts; sign-off hold in
       ``shift`` at the fast corner
   * - R-01
     - At a seam where two rotated dies move rows in opposite directions, a
       margin word of die A resampled die B's line about two rows off, and
       the merge exposed both copies.
     - serious
     - Margin words only feed pass three. Each die writes only the pixels of
       its owned window (specification section 3.5), in the RTL and the model.
     - ``basics``: a one-row line at a seam with opposite vertical shifts
   * - R-02
     - The pattern row order was not defined for stacked dies, and sending
       each die row's pattern whole fills the cache and hangs pass one.
     - serious
     - Rows are sent in order of first need by pass-one row, ascending, with
       a defined slot release, and any row needs at most four pattern rows
       (specification sections 2.3 and 4.2).
     - ``workload``: stacked dies with a 16-row overlap
   * - R-03
     - After a core reset alone, a pattern beat left waiting on the stream was
       taken as word 0 of the next frame.
     - serious
     - ``pat_tuser`` marks the first beat of a frame. Ingest discards beats
       until it sees it.
     - ``pattern``: a stale beat before the frame is discarded
   * - R-04
     - Crossing registers were reset synchronously by an asynchronously
       asserted reset, so a reset near the other clock's edge could corrupt
       a value that domain reads.
     - serious
     - Each reset pin passes two flops with no asynchronous reset, and every
       register resets synchronously on its own clock (specification
       section 8.1).
     - sign-off crossings; ``core_reset`` and ``cfg_reset``
   * - R-05
     - In capture, paths between groups are launched and captured by
       different scan clock pins with no allowance for their skew.
     - serious
     - The capture SDC adds 0.2 ns to the setup and hold uncertainty between
       different scan clocks, and the integration notes bound the tester's
       pin skew.
     - sign-off timing in ``capture`` at both corners

3. Changes after review
=======================

Later work changed the plan in the places below. Each change was checked by
the cases that the table names, worked again on the changed design.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-01
     - Pass one alone held about 31% of the scan flip-flops, and the centre
       band about 42%, against the limit of 30% per scan group.
     - serious
     - The two pass-one datapaths are clocked from groups 0 and 1, pass two
       from group 2, and the die table and the line-buffer capture registers
       from group 3 (specification section 10.2).
     - scan group check on the stitched database
   * - C-02
     - Stacked die rows whose dies do not line up give one pass-one datapath
       two segments over words that only two segments cover, so rows of the
       overlap run 6 to 23 cycles over the throughput bound.
     - minor
     - Pass one gives each segment to the datapath that frees first
       (specification section 5.2). Section 6 below reviews the rule.
     - ``basics``: the stacked case is held to the bound
   * - C-03
     - Three segments of one pass-one datapath over one word exceed its two
       segment contexts, and the third is stamped wrongly.
     - serious
     - A table rule excludes it (specification section 2.3, last rule).
     - reference model's table check

4. Findings in the first full pass
==================================

Run r09 (commit 8195870) was the first run that the routed-design cases of
the table could be judged on. Its results for those findings:

* DR-11: ``func`` timing met the 0.2 ns allowance between ``clk`` and
  ``clk_cfg`` in setup, but hold missed on four to 25 endpoints from the
  BIST result bits into the configuration read data, worst -0.337 ns. The
  clock-tree check put the ``clk_cfg`` registers 0.357 ns after the ``clk``
  registers of group 3, against its limit of 0.150 ns. Open.
* DR-12, DR-13 and DR-14: global routing had no overflow on any layer, with
  the channels as planned. Open for detailed routing, which left 54
  violations in the die table's clock-gate cluster, not in the channels.
* DR-16: hold buffers took 0.75% of the cell area. Group 2's skew was
  0.988 ns against 0.752 ns, and ``shift`` hold missed on seven to 14
  endpoints at the scan inputs, worst -0.107 ns at the fast corner. Open.
* R-04: sign-off ``crossings`` passed once the related clocks were declared.
* R-05: ``capture`` hold missed on 394 to 706 endpoints, worst -0.855 ns,
  since the flow repairs hold with the functional constraints only. Open.

5. Findings in the second full pass
===================================

Run r10 (commit c2d572c) took the causes found in run r09 into the flow and
was judged on the same findings:

* DR-11: ``func`` hold still misses from the BIST result registers into the
  configuration read data, now by 0.103 ns at the slow corner and 0.155 ns
  at the fast corner on 7 to 62 endpoints. The ``clk_cfg`` registers sit
  0.466 ns after the ``clk`` registers of group 3. Open.
* DR-12, DR-13 and DR-14: global routing had no overflow. With the output
  row pair off the east edge and the wider crossbar gap, nets detoured by
  more than 300 um fell from 199 to 116. Detailed routing left 47
  violations, all at the die table's lane clock roots in the south band.
  Open.
* DR-16: hold buffers took 1.35% of the cell area. Group 0's skew was
  1.015 ns against 0.752 ns, and five of the 14 SRAM clocks lay outside
  their lead window. Open.
* R-04: sign-off ``crossings`` passed.
* R-05: ``capture`` hold missed on 102 to 392 endpoints, worst -2.157 ns at
  the reset inputs and up to -1.80 ns between groups. The scan clock chains
  met their target at the tree, but the subtrees' insertions spread 1.589 ns
  after routing, and the flow repairs hold with the functional constraints
  only. Open.

6. Review of the pass-one schedule
==================================

The rule that gives each pass-one segment to the datapath that frees first
(specification section 5.2) was worked through by hand, with the reference
model and on the RTL in the testbench, together with the throughput
derivation of section 6.2. Dies are given as (``X0``, ``WM1``, ``Y0``) and
are 24 rows high unless stated. Owned windows meet at the middle of each
overlap.

The cases in the table below hold. The RTL, the model and the specification
agree on them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Outcome
     - Covered by
   * - Ties and segments that end at word 255: three segments reach word
       255 and two free times meet at 256
     - Datapath 0 takes the tie in the RTL and the model. ``segment_end`` is
       at most 256 because ``X0 + WM1`` is an 8-bit sum under the rule
       ``X0 + W <= 256``, so the 9-bit free times never overflow.
     - ``basics``: stacked and edges cases
   * - A row whose only segment is the 160-word die, so datapath 1 gets
       just the end marker
     - The marker clears both free times and reaches both queues.
     - ``basics``: basics case, row 17
   * - First row of a frame, and a core reset in mid-frame
     - ``frame_start`` and reset clear the free times. A frame cannot start
       while one runs.
     - every frame of ``basics``; ``core_reset``
   * - The example of section 5.2 and the workload's unaligned die row
     - The model gives 262 cycles for the example and 9 and 12 extra cycles
       for the workload's worst ring row, as the specification states.
     - ``workload`` (the example is checked with the model only)
   * - Two segments of one datapath on a word only under a third, and three
       only under four with one nested
     - No counterexample in 200,000 random rows of up to seven segments.
     - reference model self-check

The findings follow. Every case keeps the rules of section 2.3, and the
frames that show them run at the end of the ``basics`` run. C-04 and C-05
are fixed in the RTL. The frames of C-06 to C-08 are held to the pace that
section 6.2 now derives, and C-09 is printed only.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-04
     - A die (0, 115, 10) under six dies (0, 15, 2), (20, 15, 2) and so on
       to (100, 15, 2). Datapath 1 holds the wide die and needs the row's end
       marker to move on. Datapath 0 takes the six others, its queue fills,
       and the walk stops at the next entry, which does not take part but
       needs room in that queue. Datapath 0 then stops at word 14 on its
       result credits. The pixel stream stops at row 7. The model reports
       256 cycles and no fault.
     - serious
     - Each pass-one datapath gets a lower bound on the first word of its
       next segment, the ``X0`` of the last segment sent to the other
       datapath and 256 once the walk has passed the last entry, and
       resamples the words below it while that segment is on its way. The
       walk no longer waits for room before reading an entry, and reads an
       entry that takes part again once its queue has room (specification
       section 5.2). Rows owned by the wide die now take 259 cycles.
     - ``basics``: spaced_six case, held to the bound
   * - C-05
     - As C-04 with five upper dies and the wide die (0, 95, 10). The walk
       waits on datapath 0's queue while datapath 1 waits for the marker.
       Each ring row of the overlap takes 312 cycles against 256 in the
       model, and rows owned by the wide die alone run 48 cycles over the
       bound.
     - serious
     - Fixed with C-04. Rows owned by the wide die take 259 cycles.
     - ``basics``: spaced_five case, held to the bound
   * - C-06
     - Four dies (4, 15, 2), (16, 15, 2), (28, 15, 2) and (40, 15, 2) that
       overlap by 4 words, over a die (0, 55, 10) that comes first in the
       table. The best schedule puts all four on the other datapath, which
       resamples 12 words twice. The model gives 268 cycles a ring row and
       the RTL 272, so rows owned by the wide die alone (one segment, bound
       264) run 8 cycles over. Section 6.2 counts the
       overlaps of both die rows against the segments of one output row.
     - serious
     - Datapath 0 stands back from a shared cache macro while it is ahead
       (specification section 5.2), so the ring row takes 270 cycles and
       the rows run 6 cycles over. Section 6.2 derives the pace that pass one
       and ingest allow each row, 272 cycles here, and states the case: rows
       under side-by-side overlaps of a wider die exceed the bound where the
       words that one datapath resamples twice exceed ``8n - 4``.
     - ``basics``: overlap_wide case, held to the pace; the reference model
       writes the pace of every row into the case
   * - C-07
     - Dies (0, 31, 2), (28, 31, 2) and (56, 31, 2) over (28, 31, 10), 48
       rows high. At word 60 the free times tie, and datapath 0, which holds
       the lower die, also takes the third upper die. It resamples 8 words
       twice (265 cycles a ring row), where the parity rule gave each
       datapath 4. Rows owned by the lower die alone run 1 cycle over.
     - minor
     - Not fixed. Giving a tie to the datapath that did not take the previous
       segment halves the doubled words here but raises them in other valid
       tables (specification section 6.2 gives one, 8 to 12 words). Section
       6.2 derives the pace of these rows, 268 cycles, and states the case.
     - ``basics``: corner_tie case, held to the pace
   * - C-08
     - Two dies (0, 191, 2) and (0, 191, 10), 16 rows high. Each ring row of
       the overlap needs two fresh pattern rows of 96 beats, and pass one
       takes 292 cycles a ring row, so the one-segment rows run 28 cycles
       over. 256-word dies take 388 cycles. Section 6.2 leaves out the
       pattern stream, which carries two rows of ``PAT_BEATS`` beats for
       every ring row of a stacked overlap. The schedule plays no part.
     - serious
     - Not fixed in the design. Section 6.2 bounds the cycles that ingest
       needs for the pattern rows of each ring row and states the case:
       stacked overlaps of dies as wide as the pattern row exceed the bound
       for rows of one segment from ``PAT_BEATS`` 84. The pace is 301
       cycles here.
     - ``basics``: wide_stack case, held to the pace
   * - C-09
     - The ``edges`` frame, whose owned windows start at row 0: row 2, where
       a 60-word die starts to own, runs 39 cycles over the bound. Pass one
       paces every row and the pixel stream waits for the merge, so a row
       whose pass-two time grows waits for it. 150 random frames that keep
       the table rules, run outside the bench, showed the same at stacked
       seams where pass-two words grow, up to 222 cycles over, with no pixel
       error and no stalled stream.
     - serious
     - The merge holds each row's end marker until 250 cycles after the
       row's first word, so the stream starts every row of up to 252
       pass-two words a fixed distance after its pass-two start
       (specification, sections 5.3 and 6.2). Row 2 of the edges frame now
       follows row 1 by 257 cycles. Section 13 reviews the change.
     - ``basics``: edges and narrow_wide cases held to the bound;
       ``random``: eight drawn frames held to the bound

7. Findings in the third full pass
==================================

Run r11 (RTL ac8d178, flow commit 1cd9f26) was judged on the same findings
of the plan's review:

* DR-11: ``func`` hold misses from the BIST result registers into the
  configuration read data by 0.033 ns at the slow corner and 0.060 ns at the
  fast corner, on 2 and 21 endpoints. The ``clk_cfg`` registers sit 0.501 ns
  after the ``clk`` registers of group 3 on the extracted parasitics, where
  the tree stage had matched them to 0.04 ns. Open.
* DR-12, DR-13 and DR-14: global routing had no overflow, and detailed
  routing ended with no violation after iteration 5. Closed.
* DR-16: hold buffers take 1.51% of the cell area, and every group's skew
  is under 0.752 ns (0.290 to 0.649 ns). Six of the 14 SRAM clocks lead
  their registers by less than 0.3 ns. Open for the SRAM leads.
* R-04: sign-off ``crossings`` passed.
* R-05: ``capture`` hold misses on 10 to 92 endpoints, worst -0.260 ns at
  the fast corner (-2.157 ns in r10), between groups whose scan subtrees
  spread 0.700 ns after routing. Hold was repaired in every mode after the
  tree, and the post-route repair stage has not run on this layout. Open.


8. Findings in the fourth full pass
===================================

Run r12 (RTL 41aeee1 with the fixes of section 6, flow commit 9e539bb) was
judged on the same findings, by sign-off in parts and the own checks on the
final database:

* DR-11: ``func`` hold misses by 0.012 ns at the slow corner and 0.071 ns
  at the fast corner (2 and 19 endpoints), now at SRAM data inputs rather
  than at the configuration read data. The ``clk_cfg`` registers sit
  0.419 ns after the ``clk`` registers of group 3 on the extracted
  parasitics (0.501 ns in r11), where the tree stage had matched them to
  0.033 ns. Open.
* DR-12, DR-13 and DR-14: global routing had no overflow, and detailed
  routing ended with no violation after iteration 5, and again after the
  antenna diodes. Closed, as in r11.
* DR-16: hold buffers take 1.73% of the cell area. Group 0's skew is
  0.843 ns against 0.752 ns at the slow corner, its latest register a
  pattern-cache read-data register whose clock pins also break the clock
  slew limit at the typical corner (658 ps on 11 pins). Ten of the 14 SRAM
  clocks lead their registers by less than 0.3 ns. Open.
* R-04: sign-off ``crossings`` passed.
* R-05: ``capture`` hold misses on 48 to 302 endpoints, worst -0.278 ns at
  the slow corner, between groups whose scan subtrees spread 0.802 ns after
  routing, where the global-route trim had left 0.071 ns. Open; the
  post-route repair stage, which repairs hold in every mode on the
  extracted parasitics, ran on this layout afterwards and had not ended
  when this was written (record of run r12).
* C-04 and C-05: the layout carries the fix, and the ``basics`` run, which
  holds both cases, passes on the synthesised and the final netlist
  (``gatesim``).


9. Findings in the seventh full pass
====================================

Run r16 (RTL 7217674, commit 9f07543: the post-route repair stage with its
clock edits on the extraction and a second pass) was judged on the same
findings by one ``make signoff``, whose sign-off read SIGNOFF FAIL with 27
checks passed (record of run r16):

* DR-11: ``func`` hold is met at the slow and typical corners and misses by
  0.035 ns at the fast corner (16 endpoints), from the die table's
  ``clk_cfg`` registers to the sequencer. The ``clk_cfg`` registers sit
  0.030 ns from the ``clk`` registers over the block and 0.063 ns before
  them in group 3 on the extracted parasitics, within the 0.150 ns limit.
  Open at the fast corner.
* DR-12, DR-13 and DR-14: global routing had no overflow, and both passes
  of the repair stage routed to no violation. Closed, as in r11.
* DR-16: hold buffers take 2.40% of the cell area, and every group's skew is
  under 0.752 ns (0.308 to 0.464 ns); group 0's free registers had sat
  0.661 ns after its gated ones behind the tree builder's delay buffers, and
  the repair stage took six of them out. Five of the 14 SRAM clocks lead
  their registers by 0.233 to 0.254 ns, under the 0.3 ns of the window.
  Open for the SRAM leads.
* R-04: sign-off ``crossings`` passed.
* R-05: ``capture`` hold is met at the slow and typical corners and misses
  by 0.014 ns at the fast corner (2 endpoints). The scan subtrees spread
  0.068 ns at slow and 0.069 ns at fast. Open at the fast corner.


10. Findings in the eighth full pass
====================================

Run r18 (RTL 7217674, commit 63102e3: the repair stage at sign-off's fast
corner factors, with ties and buffers at the macro pins and a wider setup
guard in its later passes) was judged on the same findings by its own
sign-off on the repaired database (record of runs r17 and r18):

* DR-11: ``func`` hold is met at every corner, +0.037 ns at fast, where run
  r16 missed by 0.035 ns. The repair stage now extracts the fast corner as
  sign-off does, and read the same -0.035 ns on r16's database. Closed.
* DR-12, DR-13 and DR-14: global routing had no overflow, and every pass of
  the repair stage routed to no violation. Closed, as in r11.
* DR-16: hold buffers take 2.77% of the cell area, and every group's skew is
  under 0.752 ns (0.311 to 0.454 ns). Five of the 14 SRAM clocks lead their
  launching registers by 0.252 to 0.262 ns, under the 0.3 ns of the window,
  and the feed step found no nearer feed for them. Open for the SRAM leads.
* R-04: sign-off ``crossings`` passed.
* R-05: ``capture`` hold is met at the slow and typical corners and misses
  by 0.017 ns at the fast corner, from a sequencer register of group 3 to
  one of group 1 across the 0.25 ns of inter-clock hold uncertainty. The
  repair stage's later passes hold every net with under 3.0 ns of
  functional setup slack, and the capture miss of -0.028 ns that its
  first pass left stayed in the second pass. The scan
  subtrees spread 0.054 ns at slow. Open at the fast corner.


11. Findings in the ninth full pass
===================================

Run r20 (RTL 7217674, commit 2551a20: the repair stage's hold mend,
capacitance buffers at outputs near their limit, SRAM feeds of their own
from higher tree nets and the two-corner ``clk_cfg`` pick) was judged on
the same findings by one ``make signoff`` in a clean clone (record of runs
r19 and r20):

* DR-11: ``func`` hold is met at every corner, +0.036 ns at fast. Closed,
  as in r18. Setup in ``func`` at slow misses by 0.425 ns in the
  ``clk_cfg`` path group, at the die table's clock-gate enables, after the
  repair stage's last pass moved the ``clk_cfg`` chain again; run r18 met
  it by 0.075 ns. Open for setup.
* DR-12, DR-13 and DR-14: global routing had no overflow, and every pass of
  the repair stage routed to no violation. Closed, as in r11.
* DR-16: hold buffers take 2.64% of the cell area, every group's skew is
  under 0.752 ns (0.337 to 0.473 ns), and all 14 SRAM clocks lead their
  launching registers within the window at both corners (0.369 to 0.711 ns
  at slow, 0.161 to 0.324 ns at fast). Closed.
* R-04: sign-off ``crossings`` passed.
* R-05: ``capture`` hold is met at every corner, +0.051 ns at fast. The
  scan subtrees spread 0.101 ns at slow and 0.074 ns at fast. Closed.


12. Findings in the tenth full pass
===================================

Run r26 (RTL 7217674, commit 03f0e4a: the timing ECO on the repair stage's
result of run r20) was judged on the same findings by its own ``make
signoff`` (record of runs r21 to r26), whose functional configuration read
``SIGNOFF PASS limestone-func``; the shift workload's configuration, run in
full on the same database afterwards, read ``SIGNOFF PASS limestone-shift``:

* DR-11: setup in ``func`` is met at every corner, +0.015 ns at slow, where
  run r20 missed by 0.425 ns; the timing ECO resized three decode buffers
  whose nets the repair stage's last pass had routed with detours. ``func``
  hold is met at every corner, +0.051 ns at fast. Closed.
* DR-12, DR-13 and DR-14: global routing had no overflow, and the ECO's
  round routed to no violation. Closed, as in r11.
* DR-16: hold buffers take 2.64% of the cell area, every group's skew is
  under 0.752 ns, all 14 SRAM clocks lead their launching registers within
  the window at both corners, and the ``clk_cfg`` balances now pass at both
  corners (group 3 +0.079 and -0.066 ns, the block +0.146 and -0.005 ns),
  after the chain's last stage became an ``sg13g2_buf_4``. Closed.
* R-04: sign-off ``crossings`` passed.
* R-05: ``capture`` hold is met at every corner, +0.051 ns at fast. The
  scan subtrees spread 0.100 ns at slow and 0.074 ns at fast (limit
  0.075). Closed.

Section 10 says that the repair stage extracts the fast corner as sign-off
does. That holds for its corner factors only: the stage extracts both
corners in one session, and its fast SPEF came out about 10% low in
capacitance (record of runs r21 to r26; the specification, section 11.7).
The timing ECO extracts one corner a session, and its figures at fast
matched sign-off's on run r20's database (``func`` hold 0.036 ns).

13. Review of the merge's hold
==============================

The hold of finding C-09 was reviewed against the requirements and the
specification with its change, by working frames through the RTL in
simulation, with a monitor of the merge queue, the row age and the stream,
on the RTL with and without the hold. The findings are listed below. Each
frame keeps the rules of section 2.3 of the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-01
     - Die A: ``X0`` 0, ``W`` 120, ``Y0`` 2, ``H`` 32, ``OB`` 16, so it owns
       rows 2 to 17 and its box runs to row 33. Die B: ``X0`` 130, ``W`` 2,
       ``Y0`` 34, ``H`` 10. ``PAT_BEATS`` 60. Rows 18 to 33 stream zeros in
       256 cycles while pass one spends 257 on each of their ring rows. With
       the hold, row 34 starts 273 cycles after row 33 (9 over), where it
       started after 256 without it, because a narrow row no longer starts
       as soon as the stream is free. The ``OT`` form gives 267.
     - serious
     - Not fixed. Listed in the specification, section 6.2, as the third
       kind of table that exceeds the bound, with the bound that the design
       meets: the row's pace plus the excess over 256 of the paces of the
       rows without an owned window before it. Street rows are of the kind
       too, and ring rows of more than 257 cycles gather more (trim_stack
       row 16, 436 cycles). Making the blank rows follow pass two fails the
       workload figure (run r33), so a fix also needs pass one to pass ring
       rows without a segment in fewer than 256 cycles.
     - ``basics``: unowned_16, unowned_top, trim_stack, street_4,
       street_8 and street_narrow, held to that bound (run r33)
   * - H-02
     - A 1-word die in entry 0 (``Y0`` 2, ``H`` 16, ``OT`` 8), four 1-word
       dies of a lower die row in entries 1 to 4, and a 247-word die in
       entry 5 (``X0`` 8, ``Y0`` 2, ``H`` 16), ``PAT_BEATS`` 124. Rows 10
       to 17 hold two segments and 252 pass-two words and take 276 cycles,
       4 over, with and without the hold. The table walk reads one entry in
       about five cycles, and pass two waits about 22 cycles for the wide
       segment. With 14 entries between the two dies the rows take 326.
     - serious
     - Not fixed. The walk predates the hold. Listed in the specification,
       section 6.2, as the fourth kind.
     - ``basics``: walk_gap4, held to 273 cycles on row 10 and 276 on rows
       11 to 17
   * - H-03
     - The merge's comment said that the row age's restart keeps the queue
       head's select off the counter, but the row-open term that enables
       the counter still decodes the head's marker bit.
     - minor
     - Comment corrected. The layout's timing judges the path.
     - next layout's sign-off
   * - H-04
     - Section 6.2 said that the hold delays the first row of a frame once a
       frame. It delays the first row with an owned window wherever the
       stream has run dry before it.
     - minor
     - Text corrected.
     - as H-01

The cases below held. All were simulated except where the list says that
they were reasoned.

* The row age was 0 at all 515 row heads of the frames run, and all 503 held
  markers left at an age of exactly 250.
* The stream takes a row 254 cycles after its first word where ``M <= 252``
  (all 12 rows of the edges frame), and ``M + 2`` cycles after it for wider
  rows (269 for ``M`` = 267 with four segments, 263 for ``M`` = 261).
* The shortest time from one row's first word to that of the row after next
  was 512 cycles (edges, rows 9 and 11), and the buffer of the first was
  free in the same cycle. The workload frame had no buffer wait in 84 rows.
* Rows without an owned window pass the merge 4 cycles after the marker
  before them.
* Under ``pix_tready`` stalls of 20% to 75% the buffers waited up to 2,735
  cycles, every row was streamed, and every pixel matched.
* A core reset while a marker was held restarts the frame, and the next
  frame holds normally.
* The hold adds 0 to 216 cycles to each frame of the ``basics`` run.
* Reasoned: the hold cannot deadlock, because the age rises every cycle of a
  hold, and the marker then waits only for queue room, which the stream
  frees. ``frame_start`` and BIST do not disturb the count. The merge's
  compare, maximum and forwarding path is unchanged.

Static timing of the new logic, synthesis, gate-level simulation, ``FRAME_ROWS``
of 1 and lane counts other than 8 were not part of the review.

14. Findings in the eleventh full pass
======================================

Run r27 (RTL 7217674, commit 9119838) rebuilt the layout of run r26 by one
``make signoff`` from an empty build folder (record of run r27). Its final
database is that of run r26, and the findings of section 12 stand as they
are there: DR-11, DR-12 to DR-14, DR-16 and R-05 closed, R-04 passed. Both
configurations read ``SIGNOFF PASS``. The merge's hold of section 13 came
after this run and has no layout.


15. Findings in the twelfth full pass
=====================================

Run r28 (RTL 2d47264, commit 45ef8c1) is the first layout of the merge's
hold (section 13), built from an empty build folder (record of run r28).
Its functional sign-off read ``SIGNOFF FAIL limestone-func``, with
``electrical`` the one failed check, and run r29 (record of run r29) ran
the timing ECO's new scan chain step on its repaired database:

* C-09: the hold is laid out; the bench's frames meet the bound as in
  section 13, and the workload's ``row_overhead_cycles`` is 0.
* H-03: the merge's worst setup endpoint in sign-off is ``u_merge.row_age[0]``
  at +1.151 ns at slow, so the row-open term's decode of the queue head does
  not bind. Closed.
* DR-11: setup in ``func`` is met at every corner, +0.070 ns at slow, and
  hold at +0.041 ns at fast. Closed.
* DR-12, DR-13 and DR-14: global routing had no overflow, and detailed
  routing ended with no violation. Closed.
* DR-16: hold buffers take 2.39% of the cell area, every group's skew is
  under 0.752 ns (0.269 to 0.730 ns), the 14 SRAM clock leads lie in their
  window at both corners, and the ``clk_cfg`` balances pass (group 3
  +0.013 and -0.062 ns, the block -0.036 and -0.065 ns at slow and fast).
  Closed.
* R-04: sign-off ``crossings`` passed.
* R-05: ``capture`` hold is met at every corner, +0.034 ns at fast, but the
  scan subtrees spread 0.135 ns at fast against the own limit of 0.075 ns
  (0.080 ns at slow). Open. Run r29's two-corner chain edits took fast to
  0.048 ns and slow to 0.155 ns against 0.150 ns; the edits all keep a
  buffer's slow-to-fast ratio, so little margin is reachable, and the
  routed edits moved by up to 0.036 ns more than their trials. Run r30
  (record of run r30) repeats the trials on each routed round: after its
  round 2 the spread read 0.127 and 0.060 ns on the ECO's own extraction,
  within both limits, and the same on the views' extraction; sign-off of
  that database has not run.
* New, E-01 (serious, open): sign-off's ``electrical`` found
  ``u_line_buffer.g_macro[3].u_sram.u_macro/A_MEN`` at 0.657 ns of slew at
  slow against 0.5952 ns in every mode. Its driver is a size-1
  ``sg13g2_nor2b_1`` some 63 um from the pin (560 um from the macro's
  origin, as run r28's record first gave it). The repair stage's
  ``repair_design`` passes left it, and the timing ECO's rule of no more
  electrical violators than its source accepted it; earlier layouts' ECO
  rounds had met sign-off's limits with such leftovers, this one does
  not. Listed in the pending list; run r29 keeps it. Fix (commit
  fb637ff): the timing ECO buffers each load pin over its slew limit on a
  round's extraction, beside the pin, and takes a round as its result only
  with no electrical violator (the specification, section 11.7). Probe r31
  on run r30's result: one ``sg13g2_buf_2`` beside the macro, and the
  extraction read no electrical violator in any mode or corner, timing as
  before (record of run r31). The test is sign-off of a clean build of
  the commit.

16. Findings in the thirteenth full pass
========================================

Run r32 built RTL 2d47264 from an empty build folder with the timing
ECO's slew step (record of run r32); the shift configuration read
``SIGNOFF PASS limestone-shift`` and the functional one, run again on its own after the kernel had
stopped it for want of memory, ``SIGNOFF PASS limestone-func``.

* E-01: sign-off ``electrical`` passed 28 of 28 items in both configurations; the
  ECO's round 0 buffered ``A_MEN`` (0.659 ns on its extraction) beside
  the macro, and its rounds 1 and 2 read no electrical violator. Closed.
* R-05: ``capture`` hold is met at every corner (+0.050 ns at fast), and
  the own clock-tree check passed at both corners on the views'
  extraction: the scan subtrees spread 0.127 ns at slow (limit 0.150) and
  0.060 ns at fast (limit 0.075). Closed, with 0.015 ns of margin at fast.
* DR-11: setup in ``func`` is met at every corner, +0.112 ns at slow, and
  hold at +0.050 ns at fast.
* DR-16: hold buffers take 2.48% of the cell area, every group's skew is
  under 0.752 ns (0.269 to 0.730 ns), the 14 SRAM clock leads lie in their
  window at both corners, and the ``clk_cfg`` balances pass (group 3
  +0.108 and -0.023 ns, the block +0.059 and -0.025 ns at slow and fast).
* H-01 and H-02 stay open with the pace-limited overlaps in the pending
  throughput row; this pass changed no RTL.

17. Findings of the document and constraint check
=================================================

The specification, the interface notes and the integration notes were read
against the RTL of run r32 (figures in the records of runs r33 and r34),
and the constraints of the test modes against the scan protocol.

* H-01 (serious, open): rows after rows without an owned window. Streets
  are of the kind too, and ring rows of more than 257 cycles gather more
  than a cycle a row (``trim_stack`` row 16, 436 cycles; ``street_narrow``
  row 19, 268). The specification, section 6.2, now gives the bound that the
  design meets, and the testbench holds six frames to it. Making the blank
  rows follow pass two fails the workload figure (record of run r33).
* H-02 (minor, open): the walk's cost has a derived figure in section 6.2,
  at most ``max(339, pace(y) + 81)`` where owned windows do not overlap,
  and 339 is reached (record of run r37). The rows of the kind remain a
  listed miss of ``256 + 8n``.
* New, S-01 (serious, fixed in the constraints, not yet laid out): ``scan_en`` was held by
  case analysis in ``shift`` and ``capture``, so no mode timed its 10,327
  scan-enable pins, and a tester could lower it just after ``clk_scan0``'s
  edge, 7.5 ns before group 3's last shift edge. The shift constraints now
  time it against ``clk_scan3`` and the capture constraints against every
  group clock with 23.5 ns, and the integration notes, section 4.1, give its
  switching window. On run r32's RTL rebuilt by the flow (no ECO), capture
  hold at fast is -0.036 ns at 2 pins and every other ``scan_en`` check
  passes; the repair stage's hold rounds mend such pins with a few delay
  cells (8 on the clock-tree database). The test is sign-off of the next
  layout, which has not run (figures of run r35).
* New, R-06 (minor, open): ``pat_tready`` keeps its value up to the third
  ``clk`` edge at which ``rst_n`` is low, the edge at which the engine enters
  reset, so a beat offered on that edge completes and is discarded without
  ``PAT_ERR``. A write accepted on the third ``clk_cfg`` edge with
  ``rst_cfg_n`` low gets no response. The interface specification, section
  4, states the edges. No test holds it.
* New, D-01 (serious, closed by a table rule): dies side by side whose
  ``Y0`` differ by two rows or more, with pattern rows longer than the dies
  need, fetch a full fresh row for each die in every ring row (two 127-word
  dies, ``PAT_BEATS`` 128: 383 cycles a row against 272, record of run
  r34). Section 2.3 of the specification now limits the fresh pattern-row
  beats of every ring row outside stacked overlaps to 128, and the reference
  model's rule check flags that table. No frame of the testbench breaks the
  rule.
* Pass one's lost cache reads stay without a derived bound; the
  specification's case of two columns of four stacked dies measures 394
  cycles against the model's 395 (record of run r34).

18. Review of the pacing of rows without an owned window
=========================================================

The change of the specification, sections 5.2 and 5.3 (record of run r36),
was reviewed against the requirements and the specification apart from its
design, with simulations of its own: the bench runs, 370
random frames from the project's generator with extra trims and from a
scatter generator (1 to 8 dies of 1 to 8 rows, frames of 1 to 64 rows),
core resets at rows 0 to 30 of deep streets and trimmed boxes, stalls of 20
to 75% on both streams, and one-row frames and dies of 1 to 3 rows. No
pixel differed from the model and nothing stopped.

* H-01 (serious): fixed. ``unowned_16``, ``unowned_top``, ``street_8`` and
  ``street_narrow`` are within ``256 + 8n`` on every row, and ``trim_stack``
  rows 12 to 15 take 292 cycles inside a stacked overlap of pace 301 in
  place of 436 on row 16. The testbench fails on the RTL before the change
  on four frames. The requirement's 256 cycles for rows without an owned
  window are exceeded where their ring rows take more (second kind of
  section 6.2).
* The specification was first left describing the RTL before the change
  (sections 5.2, 5.3, 6.2); it now describes the change.
* ``walk_gap4`` rows 15 and 16 take 277 cycles against 276 before, because
  pass one passes the ring rows below the last owned rows quickly and the
  pass-two walk meets more waits at the table port. Listed in section 6.2.
* New, R-07 (minor, open, older than the change): a frame can end before
  ingest has taken all of its beats. One die (``X0`` 5, ``WM1`` 200, ``Y0``
  0, ``HM1`` 29, ``OB`` 20), 30 rows, 101 beats, with the pattern stream
  idle 85% of the time and ``pix_tready`` low 20%: 2,358 of 3,030 beats
  taken (seed 3), because the frame ends with the stream and rows after the
  last owned row do not wait for ingest. The same happens on the RTL before
  the change. It passes with the pattern stream idle up to 70%. The next
  frame discards the leftover beats up to its ``pat_tuser`` (specification,
  section 4.3). No bench run holds it.
* New, H-03 (minor, open, older than the change): the walk bound of section
  6.2 does not hold for every table. A random frame (seed 901, frame 30)
  has rows 29 and 30 at 291 and 295 cycles against 288, with pass two idle
  for 25 to 29 cycles waiting for the walk while ``row_go`` is set. The
  same figures come from the RTL before the change. No bench frame holds it.
* Not examined: timing. The blank flags run from the pass-one ring writer
  in the centre band to the 32 lane and tap selects of pass two's crossbar,
  whose select register carried the worst setup paths of run r06. The next
  layout decides it.

19. Walk order at the table port and wide rows after paced rows
===============================================================

Two misses of the pacing of section 18 were mended in the RTL (sequencer,
vshear and merge), and the testbench now fails on the RTL before the mend on
both (record of run r37).

* ``walk_gap4`` rows 15 to 17 took 277 cycles. Pass one's walks of the ring
  rows that it passes ran back to back and held the table port ahead of the
  pass-two walk. The table port now serves the pass-two walk first, and the
  rows take 276 again, row 10 273. The testbench holds them to those figures.
* ``street_4`` row 20, 258 pass-two words after a 4-row street, took 267
  cycles against 264. The paced marker of the row before a wide row now
  carries the words by which the next row's widest owned segment exceeds
  the hold (up to 6), and the merge holds it that much longer. Row 20 takes
  262 and row 19 takes 261 against its pace of 266. The testbench holds the
  frame's rows with segments to ``256 + 8n``.
* The excess comes from the widest segment alone. A row of two or more
  segments gets the lag of its widest one, and its other segments' words
  count against the 8 cycles that each segment adds to the bound. Reasoned,
  not simulated beyond the testbench's frames.
* H-03 (section 18) is closed in the specification. With the owned walk
  served first, pass two no longer waits at the table port, and section 6.2
  now derives the walk's figure from the entry of each row's first segment
  as well: at most ``max(339, pace(y) + 81)`` where owned windows do not
  overlap, against the 335 given before, which a row that waits a whole
  walk of the table exceeds (339 measured). The frame of seed 901 takes 294
  and 295 cycles against its figure of 304. The walk terms of rows after a
  row without an owned window are not derived.
* Timing of the new paths (the span register at the table walk's stage 2,
  and the lag into the merge's row age) is judged by the layout. Run r38's
  flow and repair stage meet setup on them; the layout is not signed off.
* S-01's constraints, laid out by run r38, leave ``scan_en`` free in
  ``shift``, so sign-off's ``crossings`` check found the functional paths
  between the scan groups there (66,818 with no entry). They carry no shift
  data and ``shift.sdc`` bounds them at 30 ns. The sign-off configuration
  lists them for ``shift`` with scheme ``other``, which sign-off prints as
  not verified. Covered by run r38's ``crossings`` run, 8 of 8.

20. Findings in the sign-off of run r38
=======================================

Run r38 laid out the current RTL (commit 80d6e3b) with the constraints
that time ``scan_en``, through the repair stage and the timing ECO, and its
sign-off read ``SIGNOFF PASS limestone-func`` and ``SIGNOFF PASS
limestone-shift`` (record of run r38).

* S-01 (serious): closed. Sign-off times every one of the 10,370
  scan-enable pins. Setup is met by +3.762 ns in ``shift`` and +5.636 ns in
  ``capture`` at slow, and hold by +1.144 ns in ``shift`` and +0.638 ns in
  ``capture`` at fast, with no ECO of its own: the repair stage's hold
  rounds took ``capture`` hold at fast from -0.200 ns, the worst of the
  mode on the flow's database, to +0.049 ns.
* R-05: ``capture`` hold is met at every corner (+0.049 ns at fast). The
  repair stage's database met every timing target, but its scan subtrees
  spread 0.076 ns at fast against the own limit of 0.075 ns; the timing
  ECO's round 1 edited the scan clock chains, and the own clock-tree check
  on the views' extraction then read 0.113 ns at slow (limit 0.150) and
  0.028 ns at fast (limit 0.075). Closed, with 0.037 ns of margin at slow
  and 0.047 ns at fast.
* The new paths of the RTL (the span register at the table walk's stage 2,
  ``ring_blank`` into pass two's crossbar select, and the lag into the
  merge's row age) are not among the worst: ``func`` setup is +0.123 ns at
  slow, on ``u_sequencer.frame_rows[14]`` to
  ``u_output_row.rows_started[15]``. Closed.
* DR-11 and DR-16: setup in ``func`` is met at every corner and hold at
  +0.060 ns at fast; hold buffers take 2.61% of the cell area, group skews
  are 0.237 to 0.649 ns at slow, the 14 SRAM clock leads lie in their
  window at both corners, and the ``clk_cfg`` balances pass (group 3
  +0.114 and -0.031 ns, the block +0.108 and -0.006 ns at slow and fast).
* R-06, R-07, H-01, H-02 and the walk terms of section 19 are unchanged:
  this run changed no RTL.
