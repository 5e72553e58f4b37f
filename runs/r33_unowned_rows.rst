.. ==========================================================================
.. r33_unowned_rows.rst  Rows without an owned window, simulation probe
.. ==========================================================================

=========================================================
r33: the row after rows without an owned window
=========================================================

Section 6.2 of the specification gave ``256 + k + 1`` cycles for the first
row with an owned window after ``k`` rows without one. Four frames were
added to the testbench's cases to measure the kind (commit of this record):
``trim_stack``, two 192-word dies stacked over 8 rows whose trims leave rows
12 to 15 without an owner (``PAT_BEATS`` 96 beats), and three streets,
``street_4`` and ``street_8`` (4 and 8 blank rows between dies as wide as
the row, 128 beats) and ``street_narrow`` (3 rows between 249-word dies at
``X0`` 5). The RTL is that of run r32 (2d47264), simulated with Verilator
by the testbench's ``basics`` run, with ``pix_tready`` high throughout.

============== ========== ========== ====================== ==============
Case           Row        Interval   Rows before it         Old figure
============== ========== ========== ====================== ==============
trim_stack     16         436        12 to 15 at 256        261
street_4       20         267        16 to 19 at 256        261
street_8       24         270        16 to 23 at 256        265
street_narrow  19         268        16 to 18 at 256        260
unowned_16     34         273        18 to 33 at 256        273
unowned_top    22         267        12 to 21 at 256        267
============== ========== ========== ====================== ==============

The figure held only where pass one spends 257 cycles on the ring rows read
during the blank rows. In ``trim_stack`` every ring row fetches a fresh row
of each die (two rows of 96 beats), and pass one and ingest take 292 cycles
a ring row: rows 9 to 11 start 292 cycles apart, and row 16 takes
``292 + 4 x 36``. In ``street_4`` a trace of the probe (a monitor in a
scratch copy of the testbench, not in the repository) shows pass two start
row 15 at cycle 6,953 and row 20 at cycle 8,244, once ring row 27 was
written, 1,291 cycles later (258.2 a ring row), while the stream played
rows 16 to 19 in 4 x 256 cycles. Pass two passes the end marker of a row
without an owned window as soon as its table walk ends (rows 16 to 19 at
cycles 7,213 to 7,456), and the merge passes such a marker at once, so the
stream runs ahead of pass two by the excess of those ring rows over 256,
and the hold gathers it onto the next owned row. The rows of a street are
of this kind too, because pass one writes every ring row, with or without
segments.

Two versions of a mend were simulated in a scratch copy and rejected. Both
make pass two issue a blank row's end marker only once pass one has written
ring row ``y + 3``, and make the merge hold that marker for a number of
cycles after it reaches the head of its queue (250 and 240), so that the
stream follows pass two on such rows too.

================ ======== ============ ============ ============
Frame            Figure   Base         Hold 250     Hold 240
================ ======== ============ ============ ============
workload         N        0            8            0
dense_row        N        0            57           47
trim_stack       row 16   436          295          305
unowned_16       row 34   273          260          270
street_4         row 20   267          267          267
street_8         row 24   270          268          270
wide_stack       worst    292          292          292
================ ======== ============ ============ ============

The blank rows then take the pace of the ring rows that they read. In the
workload (rows 30 to 38, a street between die rows) and at the bottom of
``dense_row`` (rows 12 to 15, trimmed rows under dies of 16 segments) those
rows have no segment, so the requirement gives them 256 cycles, and the
locked throughput figure ``row_overhead_cycles <= 0`` fails (8 and 57).
A shorter hold lets the stream run some cycles ahead again. That restores
the workload but not ``dense_row``, and gives ``trim_stack`` 305 cycles
against the 301 of its pace. The street cases stay at 267 to 270 under both
versions, and the cause of that was not traced.

Outcome. The RTL is unchanged. Section 6.2 now gives the bound that the
design meets, ``pace(y)`` plus the excess over 256 of the paces of the rows
without an owned window before it, and the testbench holds the six frames
above to it (mode ``AFTER_BLANK``): 481 for ``trim_stack`` row 16, 328 for
``unowned_16`` row 34. With the excess left out of the bound, the same run
fails on four of the six frames (``unowned_16``, ``unowned_top``,
``trim_stack``, ``street_narrow``), so the bound is checked. The miss
against the requirement stays in the pending throughput row. A mend needs
pass two to follow pass one on blank rows that an owned row follows, while
pass one passes ring rows without a segment in fewer than 256 cycles, so
that streets keep their 256; that is a change to pass one that was not
made.

Not run: the whole bench on the probe versions (only the runs named
above), mutants and coverage of the probe versions, and any layout.
