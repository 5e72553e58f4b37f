.. ==========================================================================
.. r34_document_figures.rst  Simulated figures behind the documents
.. ==========================================================================

=========================================================
r34: figures of the specification and interface notes
=========================================================

The figures below were measured on the RTL of run r32 (2d47264) with the
testbench built by Verilator, by probe tasks and cases in a scratch copy of
it (not in the repository). They back sentences of the specification
(sections 3.2, 6.2, 8.2), the interface specification (sections 2.2, 3.1,
4) and the integration notes (section 3). No layout ran.

Rows where pass two sets the pace. ``n`` dies side by side, overlapping by
8 words, owned seams 3 pixels into a word, both streams at full rate. ``M``
counts two margin words for every segment. Every row takes ``M + 2``
cycles.

== ===== ========
n  M     Measured
== ===== ========
2  261   263
4  267   269
8  279   281
16 303   305
== ===== ========

With seams on word boundaries, ``M`` of 260, 264, 272 and 288 gives 262,
266, 274 and 290.

Rows where pass two waits for the table walk, two segments with ``g``
entries between them that take no part in the row:

=============================================== ==============
Case                                            Measured
=============================================== ==============
g = 1                                           261 to 262
g = 4 (and ``walk_gap4``)                       276 to 277
g = 14                                          326 to 327
14 entries across the table's end               325 to 327
three segments                                  326 to 328
2-word and 255-word dies tiling the row, g = 14 334, first row 336
=============================================== ==============

The bound of section 6.2 is 335 cycles plus waits at the table port; the
port waits were measured at up to two a row and are not derived.

Events and latencies, with ``T`` the ``clk`` edge of the event:

* ``FRAME_DONE`` is set on the first ``clk_cfg`` edge from ``T + 2``, and
  STATUS reads BUSY 0 and READY 1 from ``T + 2``. ``PAT_ERR`` and
  ``BIST_DONE`` are set on the first ``clk_cfg`` edge from ``T + 1``.
* The output-buffer clear takes 256 cycles. READY rises on the 258th edge
  with ``rst_n`` high, or 257 cycles after BIST_BUSY falls.
* A STATUS read on the START write's own edge returns READY 1 and BUSY 0.
* After ``rst_n`` falls, the engine's registers enter reset on the third
  ``clk`` edge, and ``pat_tready`` keeps its value up to that edge. A
  framing error of a beat taken on or before the first such edge is
  reported. One on the second edge is reported only when the third edge
  is also a ``clk_cfg`` edge. A beat taken on the third edge is discarded
  without ``PAT_ERR``.

Pass one's lost cache reads (the specification's case of two columns of
four stacked dies, 66 beats): output row 1 takes 394 cycles, where the
model's pace for the row is 395. The ring row that it waits for takes 389
cycles, 256 plus 130 words resampled twice plus 3. No bound for these reads
was derived.

Pattern rows longer than the dies need. Two 127-word dies side by side at
``X0`` 0 and 128, ``Y0`` 2 and 4, 20 rows, with ``PAT_BEATS`` 128 beats:
every ring row fetches a full fresh row for each die, and rows 3 to 9 take
383 cycles (389 for row 4) against 264 and 272 (review finding D-01).

Found and not mended: on the third ``clk`` edge with ``rst_n`` low,
``pat_tready`` is still high while the engine enters reset, so a beat
offered on that edge completes and is discarded. The configuration port has
the same structure, and a write accepted on the third ``clk_cfg`` edge with
``rst_cfg_n`` low gets no response. Both are listed in the design review
findings, section 17.

Not measured: ``pix_tvalid`` and the AXI4-Lite readies on those reset
edges (they are read from the same two-flop structure in the RTL).
