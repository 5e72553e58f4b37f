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
     - Not fixed. The limitation is stated in specification sections 5.2 and
       6.2, and the miss is listed.
     - ``basics``: the stacked case prints each row's overhead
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
