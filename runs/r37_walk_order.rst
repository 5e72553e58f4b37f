.. ==========================================================================
.. r37_walk_order.rst  Walk order and wide rows after paced rows
.. ==========================================================================

==============================================================
r37: pass two's walk first, and the lag of paced markers
==============================================================

Run r36's pacing of rows without an owned window left two rows over their
figures. ``walk_gap4`` rows 15 to 17 took 277 cycles against the 276 that
the frame took before, and ``street_4`` row 20 took 267 against 264.

``walk_gap4``: pass one now passes the empty ring rows below the die row,
each in one walk of the table (81 cycles), so its walks ran back to back.
The sequencer's grant served the pass-one walk first, and the pass-two walk
lost reads at the table port while pass two waited for the wide segment of
entry 5. The grant now serves the pass-two walk first. Each walk has one
entry in flight, so pass one still gets the port between two pass-two reads.

``street_4``: row 20 holds 258 pass-two words, 6 more than the merge's
hold covers, and follows four paced rows that start 3 cycles (``AHEAD``)
ahead of their pass-two schedule. The pass-two walk of each row now also
finds the widest owned segment of the next row (an 8-bit span register at
the walk's stage 2). The paced marker carries the words by which that
segment, with its two margin words, exceeds 252 (up to 6, in the marker's
mask field), and the merge holds the marker that many cycles longer
(specification, section 5.3). Five registers changed clock to keep the scan
groups even: four sequencer flags to ``clk`` and vshear's left trim to the
east branch.

The testbench gained two checks (verification, section 1.1):
``walk_gap4`` is held to 273 cycles on row 10 and 276 on rows 11 to 17, and
``street_4``'s rows with segments to ``256 + 8n`` while its street rows may
take the model's pace. On the RTL before the change both fail::

    ERROR ... street_4: row 20 takes 267 cycles after row 19, allowed 264, 3 over
    ERROR ... walk_gap4: row 15 takes 277 cycles after row 14, ceiling 276, 1 over

Results of ``signoff run --only lock,design,bench,coverage,mutants`` on the
change: bench 14 of 14, coverage 3 of 3 (lines 99.2%, branches 98.6%),
mutants 26 of 30 and 18 of 20, the same survivors as run r36, workload
figure 0. The row intervals below come from a fast Verilator build of the
same RTL with a copy of the testbench that prints every row.

=================  =========  ======  =====
Frame              Rows       Before  After
=================  =========  ======  =====
``walk_gap4``      10         273     273
``walk_gap4``      11 to 14   276     276
``walk_gap4``      15 to 17   277     276
``street_4``       16 to 18   256     256
``street_4``       19         256     261
``street_4``       20         267     262
``street_8``       24         256     256
``street_narrow``  19         259     259
``trim_stack``     12         292     289
``trim_stack``     13 to 15   292     292
``trim_stack``     16         295     295
``unowned_16``     34         256     256
=================  =========  ======  =====

The figures before are those of run r36 and of the testbench's failures on
its RTL. Row 19 of ``street_4`` takes 261 against its pace of 266. The lag comes from
the widest segment alone, so a row of two or more segments can still start
up to the other segments' margin words late; each segment adds 8 cycles to
the bound, which covers them. That was reasoned, not simulated beyond the
testbench's frames. The layout of this RTL is run r38.

Walk bound
----------

With the owned walk served first, pass two no longer waits at the table
port, and the specification, section 6.2, now derives a figure for rows
where pass two waits for the walk, ``max(339, pace(y) + 81)`` where owned
windows do not overlap. The earlier figure of 335 cycles was not a bound,
because a row can wait a whole walk of the table before its first segment
where the row before ends early in the table. Tables built for the bound
with the case generator's helpers (in a scratch folder, outside
``tests/cases``) were run on this RTL in the testbench:

============================================  ========  ======  ========
Table                                         Row       Figure  RTL
============================================  ========  ======  ========
254-word die in entry 2, 1-word dies in       18        339     339
entries 7 and 14, then a 256-word die in
entry 15
248-word die in entry 0, 1-word die in entry  10        339     336
1, then a 256-word die in entry 15
half-word die in entry 0 and a 256-word die   3 to 17   347     335
(``OL`` 4) in entry 15
``walk_gap4``                                 10        282     273
``walk_gap4``                                 11 to 17  282     276
random frame of seed 901, frame 30            24 to 30  304     294, 295
============================================  ========  ======  ========

No pixel differed from the model. A cycle model of the walk, its queue,
pass two, the merge and the stream, written for this check and not kept in
the repository, gave the same interval as the RTL on every row compared, and
no row over the figure in about 20,000 rows of random and adversarial valid
tables. Rows after a row without an owned window met the pace term alone in
732 rows of that search. For those rows and the first owned row of a frame
the walk terms are not derived.

Pass one's lost cache reads are still not bounded. A probe counted them on
every ring row of the bench's ``basics``, ``workload`` and ``random`` runs
and the specification's case of two columns of four stacked dies: 188 ring
rows lost reads, at a cost of 0 cycles in 69, 1 in 107, 2 in 9 and 3 in 3.
