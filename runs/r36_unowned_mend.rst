.. ==========================================================================
.. r36_unowned_mend.rst  Rows without an owned window, the mend in simulation
.. ==========================================================================

=========================================================
r36: rows without an owned window follow pass two
=========================================================

Run r33 found that the stream plays rows without an owned window in 256
cycles ahead of pass two, and that the merge's hold gathers the excess of
their ring rows onto the next owned row (``trim_stack`` row 16, 436
cycles). Making those rows follow pass one there raised the workload figure
to 8, because the rows of the workload's street then took the pace of ring
rows that pass one spends more than 256 cycles on although no owned row
needs them.

The change has three parts (specification, sections 5.2 and 5.3).

* Pass one passes a ring row without writing it when no segment of it is
  needed: when it holds no segment, or when no valid entry owns an output
  row within three rows of it. The sequencer marks such a row in the end
  markers of both pass-one queues, the datapaths stop there, the ring
  writer passes the row, and a blank flag for its buffer makes pass two read
  zeros from it until the next write. On a street pass one therefore runs
  ahead of the stream.
* Pass two issues the end marker of a row without an owned window 3 cycles
  after it could have started the row, once pass one has written the ring
  rows that it reads, and the merge holds that marker like the first word of
  an owned row, less 3 cycles, crediting a marker that the table walk made
  late with its delay (carried in the marker's address field).
* Only rows that an owned row follows in the frame are held; the pass-two
  walk keeps whether any valid entry owns a later row.

The testbench now holds every row of the six frames of this kind, with or
without an owned window, to the larger of ``256 + 8n`` and the model's pace,
as it holds the random frames; the excess term of r33's bound is gone. The
full bench, coverage and mutants ran by ``signoff run --only
lock,design,bench,coverage,mutants`` on the change: bench 14 of 14,
coverage 3 of 3, mutants 26 of 30 and 18 of 20 (as before), workload figure
0. CI's global placement of the change then held 2,527, 2,525, 2,532 and
2,518 scan flip-flops, chains of 629 to 633, and the chain check failed.
Pass two's pace count (7 flip-flops) now takes the centre branch of group 1
and the sequencer's new flags (6) group 3's clock, and a CI-equivalent run
of that commit (8da4d3d, ``.ci/run`` with an empty HOME, 17 min) passed:
bench, coverage and mutants as above, chains of 631 or 632 in groups of
2,527, 2,526, 2,525 and 2,524, ``X RESET PASS``.

================= ========== ============= =============
Frame             Row        r33 (before)  r36
================= ========== ============= =============
trim_stack        12 to 15   256           289 to 292
trim_stack        16         436           295
unowned_16        34         273           256
unowned_top       22         267           256
street_4          20         267           267
street_8          24         270           256
street_narrow     19         268           259
walk_gap4         11 to 17   276           276 to 277
workload          figure     0             0
dense_row         figure     0             0
random            over bound 0 of 8        0 of 8
================= ========== ============= =============

``trim_stack``'s rows 12 to 15 have no owner inside a stacked overlap whose
ring rows take 292 cycles. They now take 292 against the 256 that the
requirement gives a row without a segment, and within the model's pace of
301, where row 16 took the excess before. ``street_4`` row 20 holds 258
pass-two words, more than the hold covers, and starts ``M - 252`` cycles
later than a row within it (specification, section 6.2). The workload's
pixel window is 1,044 cycles shorter (frame end at 151,350 ns against
159,201 ns), because pass one passes the blank ring rows at the top of the
frame and in its street; the functional power and IR figures therefore
change with the next layout.

The design review of the change is in the review findings, section 18.

Not run: gate-level simulation, synthesis and timing, equivalence and any
layout. The blank flags of the ring writer gate the select of pass two's
crossbar, which lies elsewhere in the floorplan; their timing is unknown
until the next layout.
