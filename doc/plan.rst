.. ==========================================================================
.. plan.rst  Limestone-DSE specification, floorplan and clocking
.. ==========================================================================

=====================================
Limestone-DSE die-stamping engine
=====================================

1. Overview
===========

Limestone-DSE is one die-stamping engine of a panel-level direct-imaging
rasterizer. It stamps one rasterized die pattern at every die site of a
reconstituted panel. Each stamp is moved by the die's measured subpixel shift
and rotated by up to 1 mrad, done as three shears (horizontal, vertical,
horizontal). Pixels are 4-bit gray levels, and the engine produces eight
pixels per cycle at 133 MHz.

The block is one flat hardened level in IHP SG13G2 with 14 SRAM macros. The
level, the top module and the sign-off configuration are named
``limestone``.

The sign-off targets are these, at the slow corner (1.08 V, 125 C), with hold
also at the fast corner.

========================== ===================================================
Item                       Target
========================== ===================================================
Core clock ``clk``         133 MHz (7.518 ns)
Configuration clock        66.5 MHz (15.036 ns), divided from ``clk`` outside
Scan clocks                25 MHz (40 ns), four staggered groups in shift
Uncertainty                setup 3% of the period, hold 50 ps
Port budgets               pattern 3.8 ns, pixels 3.0 ns, through bus 3.4 ns,
                           AXI4-Lite 6.0 ns, scan 16 ns
Throughput                 one row per 256 cycles plus at most 8 per segment
Outline                    rectangle 1.4:1, long side east-west, 53% utilized
Signal layers              Metal1 to Metal5
Static IR drop             2% per rail at 1.25 times the workload's power
Hold buffers               under 10% of the cell area
========================== ===================================================

2. Data formats
===============

2.1 Pixels and words
--------------------

A pixel is a 4-bit unsigned level, 0 (dark) to 15. A row holds 2,048 pixels.
A word is 32 bits and holds 8 pixels. Pixel ``i`` of a word occupies bits
``4i+3`` to ``4i``, so the lowest-numbered column is in the lowest bits. Word
``w`` of a row holds columns ``8w`` to ``8w+7``. A row is 256 words.

The 64-bit pattern beat holds 16 pixels in the same order. Beat ``b`` of a
pattern row holds pattern columns ``16b`` to ``16b+15``.

2.2 Die table entry
-------------------

The die table has 16 entries. Each entry describes one die site as a box of
whole words and rows, the stamp's shift and shear, and the window of the box
that the die owns.

================ ====== ======== ============================================
Field            Bits   Range    Meaning
================ ====== ======== ============================================
``X0``           8      0..255   site column, in words
``WM1``          8      0..255   width minus one, in words (``W = WM1+1``)
``Y0``           16     0..65535 site row, including the integer part of the
                                 vertical shift
``HM1``          12     0..4095  height minus one, in rows (``H = HM1+1``)
``SX``           6      -32..31  horizontal shift, 1/16 pixel, signed
``SY``           4      -8..7    vertical subpixel shift, 1/16 pixel, signed
``SH``           12     signed   horizontal shear, 2^-20 pixel per row
``SV``           12     signed   vertical shear, 2^-20 pixel per column
``OL`` ``OR``    6 each 0..63    owned window trim at left and right, pixels
``OT`` ``OB``    6 each 0..63    owned window trim at top and bottom, rows
``VALID``        1               the entry takes part in the frame
================ ====== ======== ============================================

The box of a die covers words ``X0`` to ``X0+W-1`` and rows ``Y0`` to
``Y0+H-1``. The stamp uses pattern columns ``0`` to ``8W-1`` and pattern rows
``0`` to ``H-1``. For a rotation by ``theta``, ``SH = round(-tan(theta/2) *
2^20)`` and ``SV = round(sin(theta) * 2^20)``, so 1 mrad gives ``SH = -524``
and ``SV = 1049``.

The owned window covers columns ``8*X0+OL`` to ``8*(X0+W)-OR-1`` and rows
``Y0+OT`` to ``Y0+H-OB-1``.

2.3 Rules for a valid table
---------------------------

The host writes a table that keeps the rules below, which bind the entries
with ``VALID`` at 1. The other fields of an unused entry are free. The engine
does not check the rules, and the pixels of a frame that breaks one are not
specified.

* All 16 entries are written before the first frame, because the table has no
  reset. An unused entry has ``VALID`` at 0.
* ``X0 + W <= 256`` and ``Y0 + H <= FRAME_ROWS``.
* ``8W <= 16 * PAT_BEATS``, so the pattern row holds the die's columns
  (``PAT_BEATS`` as section 4.1 defines it).
* ``OL + OR < 8W`` and ``OT + OB < H``.
* Entries whose box rows overlap stand in the table in ascending ``X0``.
* At most four segments cover any word of any row.
* Any row needs at most four distinct pattern rows (section 4.2).
* ``F * PAT_BEATS <= 128`` for every ring row ``r``, where ``F`` counts the
  rows of ``need(r)`` that are not in ``need(r-1)`` (section 4.2). Ring rows
  of a stacked overlap are excepted, that is rows ``r`` inside the boxes of
  two entries of which one owns only rows above every row that the other
  owns (``Y0+H-OB`` of the one is at most ``Y0+OT`` of the other).
* ``|SH| <= 1049`` and ``|SV| <= 1049`` (1 mrad).
* With the segments of each row given to the pass-one datapaths as section
  5.2 describes, no three segments of one datapath cover one word.

Dies side by side whose ``Y0`` differ by two rows or more each need a fresh
pattern row in every ring row, so ``F`` such dies allow ``PAT_BEATS`` of at
most ``128 / F``.

Guard bands of neighbouring dies may overlap by up to 32 pixels (4 words) side
by side. Whole rows may overlap where the lower guard band of one die row
meets the upper guard band of the next (stacked segments). The host sets the
trims so that owned windows tile each overlap, normally at its middle. Owned
windows of different entries may also overlap each other (section 3.5). Pass
two spends a cycle on every word of each window, so ``M`` (section 6.2)
counts the shared words once for each window. Where pass two sets the pace,
a row in which owned windows overlap takes ``max(256, M + 2)`` cycles and may
exceed ``256 + 8n``.

3. Resampling
=============

3.1 Interpolator
----------------

Each pass uses one 4-tap interpolator per pixel. It takes four source pixels
``P0`` to ``P3`` and a phase ``f`` (0 to 15) and gives::

    acc = K[f][0]*P0 + K[f][1]*P1 + K[f][2]*P2 + K[f][3]*P3
    out = min(15, max(0, (acc + 64) >> 7))

The shift is arithmetic. The coefficients are the cubic convolution kernel
(Keys, a = -0.5) at ``f/16``, scaled by 128 and rounded to the nearest
integer, with the tap nearest the sample (tap 1 for ``f < 8``, tap 2 from 8)
set so that every row of the table sums to 128. They are 9-bit signed values.

===== ====== ====== ====== ======
f     K0     K1     K2     K3
===== ====== ====== ====== ======
0     0      128    0      0
1     -4     127    5      0
2     -6     123    12     -1
3     -8     118    20     -2
4     -9     111    29     -3
5     -9     102    39     -4
6     -9     93     50     -6
7     -9     83     61     -7
8     -8     72     72     -8
9     -7     61     83     -9
10    -6     50     93     -9
11    -4     39     102    -9
12    -3     29     111    -9
13    -2     20     118    -8
14    -1     12     123    -6
15    0      5      127    -4
===== ====== ====== ====== ======

A source position ``s`` in 1/16 pixel is split into ``base = s >> 4`` and
``f = s & 15``. The four taps are at ``base-1`` to ``base+2``. A phase of 0
copies the pixel at ``base`` exactly, level 15 included.

3.2 Shear terms
---------------

For a die and a row ``n`` of the panel, the die-local row is ``v = n - Y0``
and the row centre is ``vc = H >> 1``. For a die-local column ``u`` (0 to
``8W-1``) the column centre is ``uc = 4W``. All products are exact signed
integers and every ``>>`` is arithmetic (rounding toward minus infinity)::

    sh(v) = (SH * (v - vc)) >> 16            horizontal shear, 1/16 pixel
    sv(u) = (SV * (u - uc)) >> 16            vertical shear, 1/16 pixel

The three passes then use these source offsets, each clamped::

    pass one    p1 = clamp(-(SX + sh(v)), -64, 63)    per die and row
    pass two    p2 = clamp(-(SY + sv(u)), -32, 31)    per die and column
    pass three  p3 = clamp(-sh(v), -64, 63)           per die and row

In pass one and pass three, ``o = p >> 4`` (-4 to 3) and ``f = p & 15``. In
pass two, ``k = p2 >> 4`` (-2 to 1) and ``f = p2 & 15``. Within the ranges of
section 2.3, ``sh`` runs from -33 to 32, at the end rows of a die of 4,096
rows, and ``sv`` from -17 to 16. Pass two and pass three therefore never
reach their clamps. Pass one reaches its upper clamp where ``SX + sh(v)`` is
below -63, which takes a die of at least 3,874 rows. For example, with
``H`` 4,096, ``SH`` 1,049 and ``SX`` -32, the top row gives ``sh`` = -33 and
``p1`` = 65, which is clamped to 63.

3.3 Pass one
------------

Pass one builds one row of the line-buffer ring for every panel row ``r`` from
``-3`` to ``FRAME_ROWS+2``. A die takes part in row ``r`` when it is valid and
``Y0 <= r < Y0+H``. It then resamples pattern row ``v = r - Y0`` into the words
of its box. For die-local column ``u``, the taps are pattern columns
``u + o1 - 1`` to ``u + o1 + 2`` with phase ``f1``. A pattern column outside
``0`` to ``8W-1`` reads as 0.

The pass-one row holds, at every column, the largest level that any die
taking part gives there, and 0 where no die covers the column::

    L[r][x] = max over dies d covering x in row r of A_d(r, x), else 0

3.4 Pass two
------------

Pass two works on output row ``y`` and reads the pass-one rows ``y-3`` to
``y+3``. For a die-local column ``u`` of a die that owns part of row ``y``,
the taps are ``L[y+k-1][x]`` to ``L[y+k+2][x]`` with ``x = 8*X0 + u`` and
phase ``f``, both from ``p2`` at that column. The pass-one rows are read in
full, so inside an overlap they hold the larger level of the overlapping dies.

3.5 Pass three and the owner rule
---------------------------------

A die owns output row ``y`` when it is valid and ``Y0+OT <= y < Y0+H-OB``. It
then writes the columns of its owned window in that row, and only those. For
an owned column ``x`` (die-local ``u``), the output is the interpolation of
pass-two results ``B[y][x + o3 - 1]`` to ``B[y][x + o3 + 2]`` with phase
``f3``. A pass-two result outside the die's box reads as 0. Pass two is
computed with the same die's parameters for every column it feeds, so pass
two covers the owned words and one word of margin on each side, whether the
margin word lies inside the box or not. Margin results feed pass three and
are never written to the output.

The output row is the largest value written to each column, and 0 where no
owned window lies::

    OUT[y][x] = max over dies d owning (y, x) of C_d(y, x), else 0

Where owned windows overlap, the output holds the larger level.

3.6 Accuracy
------------

Where one die covers the whole footprint of all three interpolators (a window
of 3 rows and 3 columns around a pixel after the pass-one and pass-three
shifts), the output equals the three-shear resampling of that die alone. In
an overlap the result is the owning die's resampling of the larger pass-one
level. Near a seam the owner may therefore resample up to three rows of its
neighbour's pass-one image. The deviation from the per-die maximum is bounded
by the level of the neighbour's guard band, which is blank by construction,
so an overlap of blank guard bands stamps exactly.

4. Pattern stream and cache
===========================

4.1 Rows and beats
------------------

A pattern row is ``PAT_BEATS`` beats on the pattern stream, and
``pat_tlast`` is set on its last beat. In this specification ``PAT_BEATS`` is
the number of beats, which is the value of the PAT_BEATS register plus one.
``pat_tuser`` is set on the first beat of a frame's pattern, and only there.

4.2 Order of rows
-----------------

The rows needed by pass-one row ``r`` are::

    need(r) = { r - Y0 : entry valid and Y0 <= r < Y0+H }

The pattern store sends rows in the order in which pass one first needs them.
For ``r`` from ``-3`` to ``FRAME_ROWS+2``, it sends every row of
``need(r)`` that is not in ``need(r-1)``, in ascending order. A row that is
needed again after a gap is sent again. Every ``need(r)`` holds at most four
rows.

The cache holds eight row slots. A row stays in its slot while consecutive
pass-one rows need it, and its slot is released when pass one finishes row
``r`` and ``need(r+1)`` does not hold it. Ingest writes the rows for ``r+1``
while pass one reads those of ``r``, so four slots are read and four fill.

4.3 Ingest
----------

``pat_tready`` is low while the engine is idle or in reset. At the start of a
frame, ingest accepts and discards beats until a beat with ``pat_tuser`` set.
That beat is word 0 of the first row. From then on each row ends at its
``PAT_BEATS``-th beat. A ``pat_tlast`` elsewhere, a missing ``pat_tlast`` at
the end of a row, or a ``pat_tuser`` after the first beat sets ``PAT_ERR``
and ingest goes on by count. Beats that arrive while every slot for the next
row is full wait. Ingest takes no beat between the frame's last pattern row
and the next ``START``, so the pattern store may offer the next frame's first
beats early.

After a core reset alone, the next frame discards the stopped frame's
remaining beats up to its own ``pat_tuser`` beat. A ``pat_tuser`` beat of the
stopped frame that ingest never took cannot be told from the next frame's
first beat, and AXI4-Stream lets a source withdraw a beat only in its own
reset. The pattern store must therefore take ``rst_n`` as its reset, or
otherwise offer the next frame's pattern from its first beat with no beat of
the stopped frame ahead of it.

4.4 Cache layout
----------------

Each slot takes 32 addresses of each of the four single-port macros. 64-bit
word ``j`` of slot ``s`` is at macro ``j mod 4``, address ``32s + (j >> 2)``.
When the pass-one reader and the ingest writer want one macro in the same
cycle, the reader is served and the write waits.

5. Units and memories
=====================

5.1 Data flow
-------------

Pass one (``u_hshear1``) reads the pattern cache and writes row ``r`` of the
line-buffer ring while pass two (``u_vshear``) reads rows ``r-7`` to ``r-1``
for output row ``r-4``. Pass three (``u_hshear3``) follows pass two word by
word, and ``u_merge`` writes owned words into one output row buffer while
``u_output_row`` streams the other on ``pix_*``. A row with no owned window
streams as zeros without taking a buffer.

============== ============================================== ==================
Unit           Job                                            Memory
============== ============================================== ==================
pattern_ingest AXI4-Stream slave, writes pattern rows          
pattern_cache  eight row slots, reader priority               4 x 256x64, 1 port
hshear         pass one (two datapaths) and pass three        
line_buffer    ring of eight pass-one rows                    8 x 256x32, 2 port
vshear         per-lane row select and vertical interpolator  
merge          read-modify-write of owned words, larger level 
output_row     two row buffers, pixel stream, clear           2 x 256x32, 2 port
sequencer      walks the die table once per row per pass      
die_table      16 entries, no reset, written while stopped    
cfg_regs       AXI4-Lite slave, control, status, interrupt    
mbist          March C- of all 14 macros                      
through_bus    ``xbus_i`` to ``xbus_o`` in two cycles         
============== ============================================== ==================

5.2 Pass one
------------

Pass one writes every word of each ring row that it does not pass (below)
once, in ascending order. Its two datapaths share the segments of a row, and
a word that one datapath must resample for two segments costs one extra
cycle.

The sequencer gives the segments of a row, in table order, to the datapath
that frees first. For each datapath it keeps the word after the last word of
that datapath's segments so far in the row, and a segment goes to the
datapath with the lower value, datapath 0 on a tie. Both values are cleared
at the row's end marker. Because entries that share a row stand in ascending
``X0``, a datapath that is free at the segment's first word is chosen
whenever there is one. Two segments of one datapath therefore cover a word
only where a third segment covers it too, and every extra cycle falls on a
word that more than two segments cover. The choice depends on these two
values alone, so it is known before the entry is read. The walk reads an
entry without waiting for room in the chosen queue, because most entries take
no part in a given row. An entry that takes part and finds its queue full is
read again once the queue has room.

For example, an upper die row with dies over words 184 to 219 and 216 to 255
stacked on a lower row with dies over words 184 to 219, 218 to 235 and 232 to
255 gives datapath 0 the upper dies and datapath 1 the lower ones. Extra cycles
fall only on words 216 to 219 and 232 to 235, which three or four segments
cover, and the ring row costs 6 extra cycles. Taking the segments in turn
would give datapath 0 the second upper die and the third lower die together,
for 28 extra cycles, 24 of them on words 232 to 255 that only two segments
cover.

A datapath resamples a word once it knows whether its next segment covers
the word. While that segment is still on its way, the sequencer gives the
datapath a lower bound on its first word: the ``X0`` of the last segment
sent to the other datapath in the row, since later entries of the row start
no further left, and 256 once the walk has passed the last entry. The bound
is cleared with the end marker. The sequencer passes it on from the cycle
after the datapath's queue was seen empty, and the datapath registers it, so
it never arrives ahead of a segment pushed before it. A datapath with no next
segment in hand and an empty landing queue resamples the words below the
bound. Without it, a datapath holding a wide die would wait for the end
marker while the other datapath took the small dies above it and filled its
queue, and that datapath would stop on its result credits, because the ring
takes a word only when both datapaths have resampled it.

Pass one passes a ring row without writing it when no segment of it is
needed: when the row holds no segment, or when no valid entry owns an output
row within three rows of it, because pass two reads ring rows ``y-3`` to
``y+3`` only for owned rows ``y``. The sequencer marks such a row in the end
markers of both pass-one queues, both datapaths stop at that marker, and the
ring writer passes the row once both have stopped, every earlier word is
written and the row's buffer is free. The buffer is then flagged blank, and
pass two reads zeros from it until pass one next writes into it. Ingest
takes the row's pattern rows as for any other row. On a street pass one
therefore runs ahead of the stream.

Both datapaths read the pattern cache, which serves datapath 0 first when
both read one macro in the same cycle, and the datapath that is not served
loses the cycle. Datapath 0 therefore stands back from a shared macro while
it has at least three words more in flight than datapath 1, so that the
datapath that is behind keeps its read.

Each datapath holds two segment contexts, the current and the next. A table
in which three segments of one datapath cover one word is therefore outside
the rules of section 2.3 (see its last rule). It needs four segments on the
word, and one of them inside the span of another.

5.3 Merge
---------

The merge takes one word every cycle. It reads the target word, keeps the
larger level of each pixel of the old and new words inside the owned pixel
mask, and writes the word back three cycles later. A write to a word that is
still in flight (the last word of one segment and the first of the next share
a word when a seam falls inside it) is forwarded from the newest write, so
back-to-back writes to one word never stall.

A row with an owned window takes a free output buffer with its first word.
The merge hands the row to the stream with its end marker (``row_push``),
which it holds until 250 cycles (``HOLD``) after the row's first word reached
the head of its input queue. The count runs whether or not a buffer was free
then. The stream therefore starts every row whose pass-two words fit in the
hold at a fixed distance from the start of its pass-two row (section 6.2).
A row without an owned window has no words. Where a later row of the frame
has an owned window, pass two issues the row's end marker 3 cycles after it
could have started the row, that is once pass one has written the ring rows
that the row reads, and the merge holds the marker like the first word of a
row, 3 cycles (``AHEAD``) less. The stream then takes such a row at the
distance from its pass-two start at which it takes an owned row, and does not
run ahead of pass two. Where the widest owned segment of the next row holds
more pass-two words (its owned words and two margin words) than the 252 that
the hold covers, the marker carries the excess, up to 6, and the merge holds
it that many cycles longer. A row as wide as the output row then starts
within its bound after such a row. A marker that leaves pass two later than that, because
the table walk had not yet reached the row's end, carries its delay (up to
124 cycles) in its address field, and the merge counts the delay as held,
but never from before the marker ahead of it left. After the frame's last
owned row the markers pass at once.
While the marker waits, words of the next row wait behind it, and pass two
stops once its 12 credits for the merge queue are spent.

5.4 Output rows
---------------

Rows with an owned window take the two output buffers in turn. The stream
takes rows from a queue of four in order, and it starts a row as soon as the
row before it has been read, so rows that are waiting in the queue follow
each other without a gap. Each output buffer is streamed in ascending word
order, one word a cycle, and cleared one cycle behind the reader. The buffer
is free again 258 cycles after the stream took its row. A row without an
owned window streams as zeros without a buffer. Both buffers are cleared
after every core reset and every BIST run before the first merge, one address
of each a cycle for 256 cycles, and ``STATUS.READY`` waits for the clear.
After a core reset the clear starts once the reset synchronizer has released,
and READY rises on the 258th rising ``clk`` edge at which ``rst_n`` is high.
After a BIST run the clear starts on the cycle after ``STATUS.BIST_BUSY``
falls, and READY rises 257 cycles after it falls.
``pix_tuser`` is set on the first beat of a frame and ``pix_tlast`` on the
last beat of every row.

5.5 Memories
------------

Every macro read is registered next to the macro before any logic, so a read
takes two cycles from address to data. ``A_DLY`` and ``B_DLY`` are tied to 1
and the bit masks are tied on.

The memory maps are these. The pattern cache is laid out as section 4.4 gives.
Ring row ``r`` of pass one is held in line-buffer macro ``(r + 3) mod 8``, so
rows -3 to 4 of a frame fill macros 0 to 7, and word ``w`` of the row is at
address ``w``. Output rows that have owned windows take the two output
buffers in turn, with word ``w`` at address ``w``.

=============================== ===== ===================================
Macro                           Count Use
=============================== ===== ===================================
RM_IHPSG13_1P_256x64_c2_bm_bist 4     pattern cache
RM_IHPSG13_2P_256x32_c2_bm_bist 8     line-buffer ring, port A written by
                                      pass one, port B read by pass two
RM_IHPSG13_2P_256x32_c2_bm_bist 2     output rows, port B read, port A
                                      written
=============================== ===== ===================================

6. Throughput
=============

6.1 Figure
----------

The workload run prints ``FIGURE row_overhead_cycles N``. ``N`` is the largest,
over the steady-state output rows, of the cycles from the previous row's first
``pix_*`` beat to this row's first beat, less ``ceil(2048 / LANES)`` and less
eight for each segment of the row, with ``pix_tready`` held high and the
pattern stream never starved. The segments of a row are its owned windows,
so ``n`` in ``256 + 8n`` counts the dies that own part of the row, not the
boxes that cover it. Each interval is charged to the row whose first beat
ends it. Steady state begins after the first row of the frame that has an
owned window, because the rows before it stream while pass one fills the ring.
The goal is ``N <= 0``.

6.2 Cost of a row
-----------------

The pixel stream takes 256 cycles a row. Pass two and pass three spend one
cycle on every owned word and margin word of a row (``M`` words). ``M``
counts two margin words for every segment, inside the box or not. They spend
no setup cycle between the segments of a row and two cycles at its end, one
for the end marker and one to load the next row's first segment. Where owned
windows do not overlap, a row with ``n`` segments has at most
``M = 255 + 3n``, because the owned words tile the row, each of the ``n-1``
seams adds a word where it falls inside one, and two margin words go with
each segment. A row without an owned window streams zeros. Where an owned
row follows it in the frame, it waits for pass one as an owned row does
(section 5.3), and otherwise for neither pass.

A row with an owned window also waits for pass one and ingest. Pass two
starts output row ``y`` once pass one has written ring row ``y+3``, and pass
one starts a ring row once ingest has written its pattern rows, which it does
while pass one works on the ring row before. With ``P(r)`` the cycles that
pass one spends on ring row ``r``, and ``I(r)`` the cycles from the start of
ring row ``r`` until ingest lets ring row ``r+1`` start, the interval that
they allow before row ``y`` is::

    pace(y) = P(y+3) + max(0, I(y+2) - P(y+2))

Pass two starts each row within ``pace(y)`` cycles of the one before, as long
as it finishes the row before in that time.

Pass one spends 256 cycles on the words of a ring row, one cycle at its
start while the first segment moves into place, and one for each word that a
datapath resamples twice, counted on the datapath with more of them (``D``).
By section 5.2 such a word is covered by more than two segments, so it lies
in a side-by-side overlap, and each overlap of one datapath's segments adds
at most 4 to ``D``. A cache read that meets a read of the other datapath on
one macro costs the datapath that is not served a cycle. While both
datapaths walk a segment at a word a cycle, their reads fall every second
cycle on the macros in turn, and once one read has been lost they no longer
meet, so a read is lost only after a segment starts or a datapath waits. A
loss costs the ring row a cycle only where the datapath that loses sets the
pace. Three cycles a ring row are allowed for these reads and for a segment
that reaches its datapath after the word where it starts. The allowance is
measured, not derived: no ring row of the testbench's cases loses more than
three, and in the case of two columns of four stacked dies datapath 1 loses
up to 238 reads a ring row at no cost, because it is ahead::

    P(r) = 260 + D(r)

A ring row that pass one passes without writing it (section 5.2) takes at
most one walk of the table instead, 81 cycles, unless it waits longer for its
pattern rows. The ring row written after passed ones also waits for its own
walk and pattern rows, which ``pace(y)`` does not count.

Ingest writes the row set of ring row ``r+1``, ``F`` fresh rows and
``B = F * PAT_BEATS`` beats, while pass one works on ring row ``r``. It takes
the first beat 6 cycles after both datapaths have begun ring row ``r``, takes
at most one beat a cycle with one idle cycle between rows, and ring row
``r+1`` can start 4 cycles after the last beat. A beat waits while pass one
reads its macro. A datapath that walks one segment at a word a cycle reads a
beat every second cycle and the macros in turn, and against such reads ingest
still writes a beat at least every second cycle, with one more wait at the
start of each segment. Where a datapath holds two segments on one word, its
reads come closer together, and every read may cost ingest a cycle. With ``R``
the words that pass one covers in ring row ``r``, ``s`` its segments and ``Q``
its cache reads (``1 + (W-1) >> 1`` for each segment)::

    I(r) = 9 + B + F + min(B, R/2 + s)    no word resampled twice
    I(r) = 9 + B + F + Q                  otherwise

The stream starts a row with an owned window at a fixed distance ``L`` from
the start of its pass-two row, unless the row holds more words than fit in
that distance. The row's first word reaches the merge 13 cycles after pass
two starts the row, at cycle ``a(y)``. With the hold of section 5.3 the
stream takes the row at::

    S(y) = a(y) + max(L, M(y) + 2)        L = 254

The cycles of a row, counted from ``a(y)``, are these.

============================================ ===========================
Event                                        Cycle
============================================ ===========================
First word at the head of the merge queue    0
End marker leaves the merge queue            ``max(M - 2, 250)``
Row pushed to the stream queue               ``max(M + 1, 253)``
Stream takes the row                         ``max(M + 2, 254)``
Buffer free again                            ``max(M + 2, 254) + 258``
============================================ ===========================

``L`` is the largest distance at which no row waits for a buffer. Rows with
an owned window take the two buffers in turn, so the second such row after
row ``y`` takes the buffer of row ``y`` with its first word. While pass one
sets the pace, that word arrives at least 512 cycles after ``a(y)``, because
pass one writes the 256 words of a ring row one a cycle. The buffer of row
``y`` must therefore be free by then, which gives ``L + 258 <= 512``.

While pass one sets the pace, the first words of two rows reach the merge as
far apart as pass two starts them, at most ``pace(y)``, and a row with
``M <= 252`` follows the row before it by exactly that interval, whatever
the two rows hold. A row with more words starts ``M - 252`` cycles later, at
most ``3n + 3``, so the requirement's bound holds for it while
``pace(y) <= 253 + 5n``. Where pass two takes longer than pass one, each row
starts ``max(256, M + 2)`` cycles after the row before, at most ``257 + 3n``.
A row without an owned window follows the same schedule where an owned row
comes after it, at most 3 cycles ahead of it, and otherwise starts as soon
as the row before it has been read. The hold delays the first row with an
owned window by at most 250 cycles at the start of the frame, where the
stream has run dry before it.

The reference model computes, for every row of every case, the longest
interval that this schedule gives the row while pass one sets the pace::

    pace(y) + max(0, M(y) - 252)

The testbench reads it as the row's pace. The requirement's ``256 + 8n``
cycles hold wherever it stays within them. Five kinds of valid table exceed
them:

* Side-by-side overlaps that the schedule of section 5.2 puts on one
  datapath, above or below rows of fewer segments. Such rows exceed the
  bound where ``D`` of the ring rows that they read is more than ``8n - 4``,
  for example two overlaps of 4 words over rows of one segment. Dies that
  overlap side by side above a wider die all go to the datapath that does
  not hold the wider die. Where the two values of section 5.2 tie, the
  segment goes to datapath 0 even if datapath 0 took the previous one.
  Giving a tie to the other datapath halves ``D`` in the corner_tie case but
  raises it elsewhere: upper dies over words 4 to 11, 8 to 15 and 12 to 27
  above dies over words 8 to 15, 12 to 19 and 16 to 23 go from 8 to 12. The
  tie stays with datapath 0.
* Stacked overlaps of wide dies, where each ring row needs a fresh row of
  each die row. With two dies as wide as the pattern row,
  ``I = 13 + 3 * PAT_BEATS``, so rows of one segment exceed the bound from
  ``PAT_BEATS`` 84. The schedule plays no part. Section 2.3 excepts the ring
  rows of stacked overlaps from its limit on fresh pattern rows.
* Rows without an owned window that an owned row follows, where pass one
  spends more than 256 cycles on the ring rows that they read: rows that
  trims leave without an owner inside an overlap, and the last rows of a
  street, whose ring rows hold the next die row. Such a row follows pass two
  (section 5.3) and takes up to ``pace(y)``, where the requirement allows it
  256 cycles. The owned row after it meets ``256 + 8n`` after a street
  (``street_4`` row 20 takes 262 cycles, with 258 pass-two words), and
  inside a stacked overlap it takes the pace of the second kind. Where
  pass one passes the ring rows (section 5.2), as on most of a street, rows
  without an owned window keep 256 cycles. In ``trim_stack`` rows 12 to 15 lie
  without an owner inside a stacked overlap whose ring rows take 292 cycles,
  and they take 292, within the pace of the second kind. A trim that tiles
  an overlap, as section 2.3 describes, leaves no such row.
* Rows where pass two waits for the table walk. The owned walk is served
  first at the table port, reads one entry every 5 cycles and one more
  cycle at each end marker, and stops while two segments or markers wait
  for pass two. With ``c`` the pass-two words of a segment and ``g + 1`` the
  entries after it up to and including the row's next segment, or up to the
  table's end for the last, pass two spends at most
  ``E(y) = 1 + sum(max(c, 5(g + 1)))`` cycles from a row's first segment to
  its end marker. It loads the first segment at most
  ``D(y) = max(1, min(5(16 - e' + e) - c', 5(e + 1)))`` cycles after the
  end marker of the row before, where ``e`` is the entry of the first
  segment and ``e'`` and ``c'`` are the entry and words of the last segment
  of the row before. A row that follows a row with an owned window
  therefore starts at most
  ``max(256, D(y) + max(253, E(y)), pace(y) + max(0, E(y) - 253))`` cycles
  after it. Without walk waits ``E(y) = M + 1`` and ``D(y) = 1``, and the
  figure is the model's interval above. Where owned windows do not overlap
  it is at most ``max(339, pace(y) + 81)``. The 339 cycles are taken by the
  first row of a die as wide as the row in entry 15, after rows of a
  254-word die in entry 2 and 1-word dies in entries 7 and 14. Rows of 252
  words in two segments, a 1-word die in entry 0 and a 247-word die in
  entry 5, take 273 to 276 cycles (up to 4 over ``256 + 8n``, within their
  figure of 282), with or without the hold. For rows after a row without an
  owned window, and for the first owned row of a frame, only the pace term
  is derived. The walk terms of those rows rest on simulation (record of
  run r37).
* Rows where owned windows overlap (section 2.3). Two entries that both own
  every word of a row give ``M`` = 516, and the row takes 518 cycles against
  272.

The model leaves out the fourth kind, and the testbench has no case of the
fifth. The table below gives the testbench's cases of the first three kinds,
whose rows, with or without an owned window, the testbench holds to the
larger of ``256 + 8n`` and the model's interval, except that in
``street_4`` only the rows without an owned window may take the model's
interval. It holds its case of the fourth kind (``walk_gap4``) to 273 cycles
on row 10 and 276 on rows 11 to 17. The measured figures are those of run
r37.

=================  ================================  =====  =====  ========
Case               Dies                              Pace   Bound  Measured
=================  ================================  =====  =====  ========
``corner_tie``     three 32-word dies over one       268    264    265
                   under two of their overlaps,
                   ``D`` = 8 after a tie
``overlap_wide``   four 16-word dies overlapping by  272    264    270
                   4 words over a 56-word die,
                   ``D`` = 12
``wide_stack``     two 192-word dies stacked over    301    264    292
                   8 rows, ``PAT_BEATS`` 96,
                   ``B`` = 192
``trim_stack``     as ``wide_stack``, rows 12 to 15  301    256    289 to
                   without an owner                                292
``trim_stack``     row 16 after them                 301    264    295
``unowned_16``     120-word die, 16 trimmed rows,    260    264    256
                   row 34
``unowned_top``    10 rows before a 2-word die's     260    264    256
                   owned rows, row 22
``street_4``       4-row street between dies as      272    264    262
                   wide as the row, row 20
``street_8``       8-row street, row 24              272    264    256
``street_narrow``  3-row street between 249-word     263    264    259
                   dies, row 19
=================  ================================  =====  =====  ========

The bound that charges every read is loose. At the four-die corners of the
workload, where ``F`` is 4 and side-by-side overlaps meet, it gives up to 409
cycles, and the frame measures no row over ``256 + 8n``. The workload's worst
ring row has ``D`` = 12 (272 cycles) and is read by output rows of four
segments.

7. Configuration and status
===========================

The registers are listed in the interface specification. ``START`` begins a
frame when the engine is idle and ready, and is otherwise ignored. The engine
latches ``FRAME_ROWS`` and ``PAT_BEATS`` at the start of the frame. The die
table is read during the frame and accepts no write until the frame ends.

8. Resets
=========

8.1 Reset scheme
----------------

Each clock domain has its own reset pin. The pin passes through two flip-flops
of that domain, with no asynchronous reset, and every control register of the
domain resets synchronously from the second. A reset is therefore asserted and
released on the domain's own clock edge, so registers that the other domain
reads change only on their own edge. Datapath registers have no reset. Their
contents are qualified by control registers that do, so no value left in them
reaches a port. The clocks must run while a reset is asserted, and a reset pin
must stay low for at least four cycles of its clock. Clock gates are held
open while their domain is in reset.

In test mode the synchronizers are bypassed, so the reset pins drive the
registers directly.

8.2 Core reset alone
--------------------

``rst_n`` stops the engine on the third rising ``clk`` edge at which it is
low, when the synchronized reset reaches the engine's registers. The
interface specification (section 4) gives ``pat_tready`` and ``pix_tvalid``
on those edges. A pixel row in progress ends without ``pix_tlast``. A
framing error of a beat taken on or before the first rising edge at which
``rst_n`` is low is reported in ``PAT_ERR``. One of a beat taken on the second
edge is reported only when the third edge is also a ``clk_cfg`` edge, and a
beat taken on the third edge is discarded without ``PAT_ERR``. A BIST run is
abandoned and its result is cleared. The die table and the configuration
registers keep their values. No ``FRAME_DONE``
or ``BIST_DONE`` is reported for the frame or run that the reset stopped.
After release, the output buffers are cleared, and ``STATUS.READY`` rises
when that is done. A ``START`` before then is ignored.

8.3 Configuration reset alone
-----------------------------

``rst_cfg_n`` returns the configuration registers to their reset values,
except BIST_RESULT, which ``rst_n`` alone clears, and drops any AXI4-Lite
transfer in progress. The die table has no reset and keeps its contents. A
running frame finishes on the ``FRAME_ROWS`` and ``PAT_BEATS`` latched at its
start and the die table, and its ``FRAME_DONE`` is lost if it ends while the
configuration domain is in reset.

8.4 Through bus
---------------

The through bus is never reset. It keeps its two-cycle latency through either
reset.

9. Memory BIST
==============

The BIST runs March C- on all 14 macros at once, through their BIST ports::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

A 0 writes all zeros and a 1 all ones. Dual-port macros are written through
port A and read through port B. Read data passes the macro's capture register
and is compared there, and each macro has a sticky fail bit. ``BIST_EN``
changes only with the macro idle for a cycle on either side. Every March
operation takes one cycle, so the elements take 2,560 cycles, and the run takes
fewer than 2,600 cycles from the edge of the CTRL write to the edge that sets
``BIST_DONE``. The run ends with a done pulse of two cycles, which sets
``BIST_DONE``, and ``STATUS.BIST_BUSY`` falls on the second edge after the
pulse rises. ``STATUS.READY`` follows after the clear of section 5.4. A BIST
run is started only while the engine is idle.

============= ================================
Fail bit      Macro
============= ================================
0 to 3        pattern cache macros 0 to 3
4 to 11       line-buffer macros 0 to 7
12, 13        output row buffers 0 and 1
============= ================================

10. Clocks and test modes
=========================

10.1 Functional clocks
----------------------

``clk`` clocks the engine, the through bus and the BIST. ``clk_cfg`` enters as
its own port with its rising edges on every second rising edge of ``clk``. It
clocks ``cfg_regs`` and the die table. Paths between the two clocks are timed
single-cycle on ``clk`` with no synchronizer. The SDC adds 0.2 ns to the setup
and hold uncertainty of those paths, and the chip must keep the pin skew of
``clk_cfg`` against ``clk`` within it.

10.2 Scan
---------

The scan flip-flops form four groups, each one place on the floorplan and
each under 30% of the scan flip-flops. Group ``g`` has a clock root
``clock_mux`` for each functional clock it holds, which selects
``clk_scan<g>`` when ``test_mode`` is high. Sixteen chains, four per group,
are equal in length within one flip-flop and never cross a group.
``scan_out`` is gated by ``test_mode``. In test mode every macro's memory
enable is held off.

============ ======================== ======================================
Group        Place                    Contents
============ ======================== ======================================
0            north tier, centre west  pattern ingest and cache, pass one
                                      datapath 0 and its row assembly
1            centre band              pass one datapath 1 and row bounds,
                                      sequencer, pass-two interpolators of
                                      lanes 0 to 3, through-bus west stage
2            centre east and east     pass two, pass three, merge, output
                                      rows, through-bus east stage
3            south band and           configuration registers, die table,
             line-buffer channels     sequencer table walk, BIST, reset
                                      synchronizers, line-buffer capture
============ ======================== ======================================

Pass one alone holds about 31% of the scan flip-flops, so its two datapaths
are clocked from different groups. The die table sits in the south band with
the configuration registers, which write it.

The groups are balanced by clock assignment alone, because every group root
selects ``clk`` (or ``clk_cfg``) in ``func`` and a flip-flop's group therefore
only matters in test mode. The sequencer's table walk (stages 1 to 3, the
die's first word, horizontal shift and row flags in stage 4, and the span of
the next row's widest owned segment) takes group 3's clock, next to the die
table that it reads. Pass one's ring write address, the pass-two
interpolators of lanes 0 and 1 with the row shift and phase, the vertical
shear's right trim and pass two's pace count take the centre branch of group
1. Pass one's phase register of datapath 1 takes group 0's clock. The global
placement and the final database of run r38 hold 2,527, 2,527, 2,528 and
2,528 scan flip-flops in groups 0 to 3 (10,110 in all, each 25.0%). Its
final chains hold 632 flip-flops each except chains 3 and 7 (631), with the
block's one lockup latch in chain 13, so a load takes 632 shift cycles.

The tester drives the scan clocks with edges 2.5 ns apart in shift and
aligned in capture. In capture the SDC adds 0.2 ns to the setup and hold
uncertainty between different scan clocks, and the tester must keep their
skew at the block pins within it.

11. Floorplan and budgets
=========================

11.1 Size
---------

At eight pixels per cycle (``LANES`` = 8) the RTL synthesizes to 77,253
standard cells: 10,090 flip-flops, 13,197 buffers and inverters, 23 tie cells
and 53,943 other logic cells. They take 1,104,915 um2 at the typical corner,
beside 1,335,388 um2 of the 14 macros. These are the counts of
``scripts/unit_size.py`` on commit ac8d178, which maps each unit with the
library, area script and register keep of the flow. The plan counted on about
32,000 cells, and the design is 2.41 times that.

The counts per unit are these, in data-flow order. The last unit row holds the
clock multiplexers, clock gates, reset synchronizers and top-level cells.

===================== ====== ========== ============ ===== ==========
Unit                  Cells  Flip-flops Buffers and  Tie   Area (um2)
                                        inverters
===================== ====== ========== ============ ===== ==========
pattern_ingest         2,814        385          398     1     40,567
pattern_cache          2,262        450          164     1     39,079
hshear (pass one)     31,471      3,307        7,422     2    412,050
line_buffer            1,440        448           93     2     33,334
vshear                10,503        958        1,360     1    135,927
hshear (pass three)    6,346        338          748     2     72,979
merge                  3,857        825          472     1     66,503
output_row             1,891        322          298     2     28,692
sequencer              6,697      1,014          998     2    100,926
die_table              8,928      1,648        1,125     2    149,847
cfg_regs                 506         99           69     2      8,433
mbist                    231         36           47     1      3,484
through_bus              257        256            0     1     12,548
clocks and resets         50          4            3     3        546
Total                 77,253     10,090       13,197    23  1,104,915
===================== ====== ========== ============ ===== ==========

Most of the logic lies in the 32 interpolators (16 in pass one, eight each in
passes two and three), in the queues of fetched pattern beats of pass one and
in the die table, whose 16 entries are held in 1,648 flip-flops. Every
register is kept, as section 12 requires. Without the keep the same script
gives 76,512 cells and 9,782 flip-flops (``--no-keep``), so the keep costs 308
flip-flops and 741 cells. Of those flip-flops, 176 are the BIST launch
registers of each macro of the line buffers, the pattern cache and the output
rows, which synthesis would otherwise share.

Synthesis builds no clock tree. Run r11 (same RTL) gives the counts below on
its stage databases, without fill, decap and macros. The flow's own synthesis
maps the flat design with timing-driven buffering to 144,558 cells, and the
floorplan removes 75,535 of those buffers, drops 107 flip-flops that no output
reads (section 12) and replaces the rest by scan flip-flops. Clock-tree cells
are counted as the buffers and inverters on a path from a clock port (``clk``,
``clk_cfg``, ``clk_scan0`` to ``clk_scan3``) through buffers, inverters, group
multiplexers and clock gates to a clock pin, less the four input buffers that
placement puts on the clock ports. Of the 3,602 so counted, the tree builder
added 3,512 (2,782 tree buffers, 639 load cells and 91 delay buffers), the
tree hooks 87 (73 in the delay chains at the group multiplexers and 14 SRAM
clock feeds) and the repair 3.

=============== ====== ========== ============ ===== ========== ==========
Stage (r11)     Cells  Flip-flops Buffers and  Tie   Clock-tree Area (um2)
                                  inverters          cells
=============== ====== ========== ============ ===== ========== ==========
Floorplan       69,780     10,029        7,237 1,589          0  1,189,542
Placed          79,140     10,030       16,595 1,574          0  1,264,602
Clock tree      84,027     10,030       21,482 1,574      3,602  1,427,303
=============== ====== ========== ============ ===== ========== ==========

From placement on, the flip-flops include one lockup latch of the scan
chains, and the buffers and inverters of the tree stage include 1,178 hold
delay cells.

The requirements accept six to eight lanes, with the rate in proportion. At
six lanes a row takes ceil(2048 / 6) = 342 cycles instead of 256, plus eight
per segment in both cases. The RTL is written for eight lanes only, so the
figures for six lanes are an estimate.

Only the three resampling units hold logic in proportion to the lanes: the
interpolators, funnel shifts, result queues and larger-level compares of pass
one, the lane positions, crossbar, tap and coefficient registers of pass two,
and the window and interpolators of pass three. Every other unit works on
memory words, stream beats or die-table entries and keeps its size. The
proportional part of each resampling unit was measured by synthesizing a copy
of the RTL with the lane loops of ``hshear`` and ``vshear`` cut to six and
their pixel registers narrowed to match (``unit_size.py --rtl``). That copy
serves the count only and does not work as a design.

Memory words stay eight pixels wide, so a gearbox between eight-pixel words
and six-pixel groups is needed wherever the lane datapath meets a memory port.
The 14 macros have 24 ports. The ingest writes the cache in 64-bit stream
beats and the streamer reads the output rows into 32-bit pixel beats, and
these sides need none. Gearboxes are needed at these places:

- the two cache read paths of pass one, counted as two gearboxes each because
  they carry 64-bit beats (4)
- the ring write of pass one into port A of the eight line buffers (1)
- the port B read of each line buffer into the crossbar (8)
- the merge, which assembles words with their pixel masks ahead of its
  read-modify-write of the output rows (1)

A read gearbox holds the last word (32 flip-flops), takes each group from that
word and the next at one of four alignments (24 four-way multiplexers),
registers the group (24 flip-flops) and steps a two-bit phase, reading three
words in four cycles. A write gearbox keeps up to six pixels left over and
registers each word with its mask and address (89 flip-flops). Synthesized
alone with the same mapping, a read gearbox takes 347 cells (58 flip-flops,
5,385 um2) and a write gearbox 366 cells (89 flip-flops, 6,780 um2). The 12
read and 2 write gearboxes thus add 4,896 cells, 874 flip-flops and
78,180 um2. The sequencer would also have to divide pixel columns by six,
which the estimate leaves out.

The units then scale as follows.

===================== ======== ======== ========== ==========
Unit                  Cells    Cells    Flip-flops Flip-flops
                      at 8     at 6     at 8       at 6
===================== ======== ======== ========== ==========
hshear (pass one)       31,471   24,666      3,307      3,091
vshear                  10,503    8,213        958        781
hshear (pass three)      6,346    4,767        338        282
Other units             28,933   28,933      5,487      5,487
Gearboxes (14)               0    4,896          0        874
Total                   77,253   71,475     10,090     10,515
===================== ======== ======== ========== ==========

The two options compare as follows. The routed cell area is taken as 1.238
times the synthesized area, the ratio of run r09 (1,390,262 um2 routed against
1,122,964 um2 synthesized, section 12). Core and die follow section 11.2, at
53% utilization and 1.4:1, with margins of 15.36 um at the sides and 15.12 um
at top and bottom.

===================== ======================== ========================
Item                  ``LANES`` = 8            ``LANES`` = 6, estimate
===================== ======================== ========================
Cycles per row        256                      342
Row time at 133 MHz   1.925 us                 2.571 us
Rows per second       519,500                  388,900
Synthesized cells     77,253                   71,475
Flip-flops            10,090                   10,515
Synthesized area      1,104,915 um2            1,066,167 um2
Routed cell area      1,367,900 um2            1,319,900 um2
Core                  2,672.23 x 1,908.73 um   2,648.41 x 1,891.72 um
Die                   2,702.95 x 1,938.97 um,  2,679.13 x 1,921.96 um,
                      5,240,900 um2            5,149,200 um2
===================== ======================== ========================

At eight lanes this die is 0.8% under the outline of section 12, which rests
on the routed area of run r09 and stands. Six lanes would save 7.5% of the
cells and 1.8% of the die at the cost of a quarter of the row rate, and the
gearboxes would add more flip-flops than the narrower lanes give up.

The plan's size of about 32,000 placed cells is therefore corrected to the
measured 77,253 synthesized cells (79,140 placed in run r11, 79,454 in run
r12 on the RTL of section 12). ``LANES`` stays
at 8, the plan's default. Six lanes, the lower end of the accepted range,
would still need about 71,500 cells, 2.2 times the planned 32,000. No
function is cut to approach that figure, and the placed count against the
requirements' figure is listed as a miss.

11.2 Outline
------------

The core is sized so that standard cells (fill and decap excluded) plus
macros cover 53% of it. The placed design of run r03 carries about
2,576,600 um2, so the core is 4,861,400 um2. At 1.4:1 that is 2,608.80 x
1,863.54 um (5,435 sites by 493 rows), and the die adds a margin of
15.36 um at the sides and 15.12 um at top and bottom for the pins, which gives
a die of 2,639.52 x 1,893.78 um. Section 12 recomputes the outline from the
routed design at RTL freeze, and runs from r10 on take that outline (core
2,683.68 x 1,916.46 um).

The tiers, from north to south, follow the data flow.

=================== ========== ================================================
Tier                Height     Contents
=================== ========== ================================================
North tier          328 um     pattern cache, 2 x 2 macros from the west edge
                               facing a 90 um pin channel; ingest to the east
Centre band         670 um     pass one, pass two interpolators, sequencer,
                               through bus
Line-buffer tier    768 um     eight line buffers, 2 columns x 4 rows from
                               the west edge, each pair facing a 90 um
                               channel, 144 um crossbar gap; pass three, merge
                               and the output row pair 60 um from the east
                               edge
South band          150 um     configuration registers, die table, BIST,
                               clock multiplexers, reset synchronizers
=================== ========== ================================================

Macros are unrotated (R0 or MX) with their pin edges facing the channels, and
keep a 20 um halo. No signal layer crosses a macro from south to north,
because Metal5 runs east-west and the macros block Metal1 to Metal4, so a
channel between two macros can be left only at its ends. The output row pair
therefore stands 60 um off the east edge, which opens its channel at both
ends. In run r09 the pair was flush with the edge, and detailed routing took
103 nets from its channel round the west end of the pair, each over 300 um
longer than twice its bounding box. For the same reason the crossbar
gap between the line-buffer columns, through which 95 such nets ran, was
widened from 104 um to 144 um. The centre band is taller than the plan's
350 um because the logic area is larger than planned.

11.3 Power grid
---------------

The grid has Metal1 follow-pins, TopMetal1 straps 4.0 um wide and TopMetal2
straps 6.0 um wide at a pitch of 75.6 um for each rail, and Metal5 straps
1.8 um wide at a 20 um pitch over every macro, crossing its Metal4 supply
pins. Each rail is fed from five taps on the outermost TopMetal2 strap at the
north edge and five at the south edge.

The drop is estimated here for 150 mW at 1.2 V (125 mA a rail), which is an
assumption until the power check measures the workload. Current enters at
both long edges and flows north and south on the TopMetal1 straps, which
cover 5.3% of the width at 0.021 ohm per square. A sheet fed from both edges
with uniform load drops ``I * Rsq * H / (8 * W * f)`` at its middle, which is
4.4 mV for a core of 2,609 x 1,864 um. Each tap spreads its 12.5 mA along
about 520 um of the 6 um TopMetal2 edge strap, which adds about 2.0 mV. The
Metal1 rails between TopMetal1 straps add well under 0.1 mV. The total of
about 6.5 mV is 0.5% of the supply, against the limit of 1.6% (19.2 mV) at
the workload's power, which leaves room for via resistance and for a power
up to about three times the assumption. Sign-off measured a worst static drop
of 0.72% (8.66 mV) at the functional workload of run r09, and in run r10
0.77% (9.20 mV) at the functional workload and 0.243% (2.92 mV) at the
random-data shift workload (53.57 mW).

11.4 Hold budget
----------------

Hold buffers must stay under 10% of the cell area, about 124,000 um2 for
run r03, or about 7,600 of the 16.3 um2 delay cells. The SRAM inputs need
about 1.0 ns of hold at the slow corner and 0.4 ns at the fast corner. The
design drives about 1,600 macro input pins, each from a launch register next
to the macro. Were every pin to need one delay cell, they would take
26,000 um2, or 2.1% of the cell area. The macro clock pins are taken about
0.5 ns ahead of the surrounding registers to remove most of them, and the
rest of the budget is left for the scan paths at the fast corner.

11.5 Clock trees
----------------

Each group's tree is built below its ``clock_mux``, with leaf clusters of
eight sinks and a trunk buffer every 100 um, since the cells' fanout limit of
8 binds the tree too. The SRAM clock pins are taken off the tree before it is
built, and each macro then gets a buffer fed from the tree net whose arrival
is nearest 0.5 ns ahead of the macro's own registers (section 11.4). The
``clk_cfg`` trees come out about 1.5 ns shorter than the ``clk`` trees, so a
buffer chain on the functional input of each configuration clock multiplexer
brings their registers to the mean of the ``clk`` registers. The chain stays
ahead of the multiplexer, since in test mode both subtrees of a group hang on
one scan clock. In test mode each subtree's registers are brought to the
latest mean arrival of all subtrees by a buffer chain on the multiplexer's
scan input, so that capture sees aligned clocks at the registers and shift
sees the tester's stagger unchanged. Run r09 matched the arrivals at the
multiplexers' scan inputs instead, which left the ``clk_cfg`` subtree about
1.5 ns ahead in test mode and cost 0.855 ns of capture hold. Run r10 met the
target at the tree by the placement estimate, but each chain stands at its
multiplexer, legalization spread its buffers, and the subtrees' insertions
spread 1.589 ns after routing. The chains must be measured again on the
routed tree, or be placed as compact columns, before capture hold can be
repaired.

The tree is held to these limits, at the slow corner and at half of each
time limit at the fast corner:

================================================ ==========================
Item                                             Limit
================================================ ==========================
Skew among one group's registers of one domain   10% of the core period,
                                                 0.752 ns
Mean insertion of ``clk_cfg`` against ``clk``,   2% of the core period,
per group and over the block                     0.150 ns
SRAM clock ahead of its group's registers        0.3 to 0.8 ns
Shift stagger, latest register of group g to     1.25 ns, half of the
earliest of group g + 1                          tester's 2.5 ns
Scan clock insertion, port to registers, spread  0.150 ns
of the subtrees' means
Hold buffers                                     under 10% of the cell area
================================================ ==========================

The skew limit is a tenth of the period, which the setup uncertainty of 3%
and the measured slack allow. The balance of the two functional clocks is held
to the same 0.15 ns order as the 0.2 ns of pin skew that the constraints allow
between them. The SRAM window runs from 0.2 ns short of the 0.5 ns target,
where a fifth of the 1.0 ns slow-corner hold need returns to delay cells, to
0.3 ns beyond it, which the macro input paths absorb in setup.

The routed tree is measured and edited again by the post-route repair stage
(``flow/eco.tcl``), on the extraction of the routed database, in the first
functional round of each pass and before any timing repair:

* Free against gated registers. The tree builder balances a group's free
  branch against its gated branches with a chain of delay buffers
  (``delaybuf_*``) on the free branch. On run r16's routed database group
  0's 450 free registers sat 0.661 ns after its 2,062 gated ones at the slow
  corner, behind eleven such buffers, and the group's skew read 1.003 ns.
  Where a group's free registers lie more than 0.15 ns after its gated ones,
  buffers come out of the head of a delay chain that feeds free registers
  only, one for each full 0.1 ns of the difference.
* The ``clk_cfg`` and scan chains of this section are trimmed again
  (``balance_chains``), with every untouched net on its extraction. On run
  r16's routed database the global-route trim had left the scan subtrees
  0.210 ns apart at the slow corner.
* Each ``clk_cfg`` chain then takes one more buffer (``sg13g2_buf_1``,
  ``_2`` or ``_4``), or one less, where that lowers the worst of its four
  balances, against its group's ``clk`` registers and against all of them,
  at the slow and at the fast corner, each taken as a share of its limit.
  The chain's buffers lose more delay from slow to fast than the trees'
  wires do: on run r18 group 3's ``clk_cfg`` registers sat 0.069 ns before
  its ``clk`` registers at slow and 0.123 ns before them at fast (limit
  0.075 ns). A trial of the clock session on r18's repaired database put
  one ``sg13g2_buf_1`` on the chain and took the worst balance from 1.26 to
  0.83 of its limits on the placement estimate (group 3 +0.005 ns at slow,
  -0.062 ns at fast; the block +0.103 and +0.007 ns).
* Each SRAM clock feed is picked again where its lead misses the 0.5 ns
  target by more than 0.1 ns. The lead is taken from the latest of the
  macro's clock pins to the mean of the registers that launch into its
  inputs, as the project's clock-tree check measures it. Run r16's stage
  took the mean of all registers of the macro's wrapper, kept five feeds at
  about 0.5 ns by that measure, and the check read 0.233 to 0.254 ns.
* The feed step moves a macro's clock buffer only to tree nets within some
  0.3 mm, and on run r18 five macros kept leads of 0.252 to 0.262 ns at slow
  (window 0.30 to 0.80 ns) and 0.101 to 0.111 ns at fast, since the nets
  early enough lay 0.5 to 0.7 mm away. An SRAM whose lead stays more than
  0.1 ns short of the target then gets a ``sg13g2_buf_16`` of its own beside
  the driver of the ancestor net whose arrival, with 0.1 ns for that buffer
  and 0.2 ns a millimetre of wire, comes nearest what the target asks. The
  buffer drives only the long wire, so the ancestor net's other sinks keep
  their arrival; an edit that does not bring the lead nearer is undone. The
  trial on r18's repaired database fed six macros so, at leads of 0.385 to
  0.582 ns at slow on the placement estimate.

A session of its own after the clock edits mends two kinds of macro pin that
the timing repair leaves alone:

* A macro input tied to a constant together with standard-cell loads gets a
  tie cell of its own beside its pins. The flow's tie step merges
  single-load ties eight to a cell in order of the load's name, and on run
  r16 pattern-cache macro 3's ``A_BIST_BM[0]`` and ``[1]`` shared a tie with
  seven register resets some 450 um away, at 1.120 ns of slew against the
  macro's 0.595 ns. Ties that drive macro pins alone met the limit over nets
  of up to 1.2 mm.
* A macro output whose load at the slow corner exceeds 57.6 fF, 90% of the
  SRAMs' 64 fF limit, gets a buffer beside its pin. ``repair_design`` leaves
  nets that a macro drives alone: three data outputs stayed over the limit
  through both passes of run r16.
* A standard-cell output whose extracted load at the slow corner exceeds
  90% of its Liberty limit gets an ``sg13g2_buf_4`` beside it that drives
  the net's loads, where the pin has 0.3 ns of functional setup slack.
  ``repair_design`` judges a net by its own placement estimate: on run r18
  a read-data register of pattern-cache macro 1 drove 287 fF of extracted
  wire, which the stage read at 299.4 fF and sign-off at 302.1 fF against
  300, and the repair's 20% margin did not take it. The trial on r18's
  repaired database buffered eight outputs at 273 to 299 fF.

Each repair round ends with a hold mend. Where ``repair_timing`` leaves a
hold endpoint under the 0.05 ns margin (RSZ-0064), the endpoint's data pin
gets a delay cell of its own, the smallest of ``sg13g2_buf_1`` and
``sg13g2_dlygate4sd1_1`` to ``sd3_1`` that brings it to the margin. A cell
stays only while the delay that it adds at the slow corner, measured as the
endpoint's loss of slow setup slack in the loaded mode, is below the
endpoint's functional setup slack less 0.1 ns; in the test modes that slack
is bounded from below by the functional slack of the data net's driver,
which the main round writes. On run r18 the resizer stopped at
``u_sequencer.s4_sv[1]`` in the capture rounds of the later passes, since
the net that feeds it was held for functional setup (its driver, which has
other loads, has 0.87 ns of functional setup slack, under the 3.0 ns guard
of those passes), although the endpoint itself has 5.4 ns (sign-off);
sign-off read -0.017 ns of capture hold there. The trial on r18's
repaired database took capture hold at fast from -0.013 to +0.051 ns on the
stage's extraction with eleven cells.

Run r20 ran the stage with these steps from a clean clone (record of runs
r19 and r20). Sign-off read hold met in every mode at every corner, no pin
over an electrical limit, and the project's check read all 14 SRAM leads in
their windows at both corners; group 3's ``clk_cfg`` balance at fast came
to -0.083 ns against 0.075. Setup in ``func`` missed by 0.425 ns at the die
table's clock-gate enables: the last pass's clock session moved the
``clk_cfg`` chain (the slow-corner trim took the buffer out, and the
two-corner pick put one back) and fed one SRAM anew, and the paths that its
rounds then repaired on placement estimates read 0.6 ns slower once
routed. The clock edits belong in the passes before the last, so that the
last pass repairs timing on a tree that no longer moves.

The chains are balanced at the slow corner. At the fast corner the port
nets, the chain buffers and the trees below the multiplexers scale
differently, and on run r16's first pass (before the free-against-gated
step) capture hold missed by 0.242 ns at the fast corner from a register of
group 1 to one of group 0, whose clock reached it 0.539 ns later there.

11.6 Parasitic estimates
------------------------

Every repair before routing times the design on estimated wires: from the
placement with a resistance and capacitance per micron of net, and from the
global routes with a figure per layer and per cut. The platform's figures
came from other designs. On run r13 the repair after global routing ended
at +0.016 ns, and sign-off read -2.453 ns on the same paths. Two causes were
measured on that run's routed database and its sign-off extraction:

* Metal5 carries 23% of the routed signal length and most of the long nets,
  and the platform estimates it at 0.086 fF/um. A least-squares fit of each
  net's extracted capacitance on its routed length per layer gives
  0.164 fF/um. The nets of 1 mm and more carry 1.29 times their estimate.
* Sign-off scales every capacitance by 1.12 at the slow corner and by 0.88
  at the fast corner (the units of its corner SPEF), and resistance not at
  all. The flow estimated both corners at the nominal figures.

The same fit puts Metal2 and Metal3 resistance at about a third of the
platform's figures, and every cut at the technology's 20 ohm for the
platform's 2 ohm. The flow now reads ``flow/parasitics.tcl``, which
``flow/rc_fit.py`` generates from such a fit (25,611 signal and 2,149 clock
nets of 20 um and more on run r13), with each corner's scale. Run r13's
database after the repair at global routing, routed globally again and
timed at the slow corner, reads -0.37 ns with the platform's figures and
-1.48 ns with the fitted ones (TNS -0.99 and -60.4 ns), against sign-off's
-2.453 ns on the routed design. The fit is of one layout and holds while
the layer use stays alike. A later layout can be fitted again with the same
scripts.

11.7 Timing ECO
---------------

The repair stage's last pass repairs on the extraction of the pass before
and on placement estimates of the nets that it changes, and routes those
nets again. On run r20 that pass read functional setup at +0.009 ns on its
estimate, and the extraction of its routed result read -0.515 ns (sign-off
-0.425 ns). The cause lay in the routing, not the estimate: the pass had
resized the load of ``net33411``, a size-1 buffer's single 368 um net in the
die table's decode logic, and the net, routed again among finished wires,
took 1,017 um with 186 vias (0.090 pF became 0.186 pF); five nets there
doubled their capacitance. Global routing of the changed nets saw the
finished wires as blockages and reported no overflow, so the detour was the
detailed router's in a crowded region.

The timing ECO (``flow/teco.tcl``, variant ``teco``) takes the repair
stage's routed database as it is and runs rounds of that stage's own
repair, route and measure sessions, without its clock and macro-pin
sessions:

* Each round extracts the routed database, each corner in a session of its
  own, and measures every mode at both corners. The stage ends at the first
  round that meets setup (0 ns) and hold (0.02 ns) in every mode and corner
  with no electrical violator; at most three rounds repair and route, and
  the best routed database is the result. Up to run r30 a round was
  accepted with as many electrical violators as the repair stage left, and
  on run r28 that let a macro pin through to sign-off (below).
* A round repairs the main mode, then the test modes where they miss, then
  the main mode again, on that extraction. A resized cell keeps the
  extraction of its nets, so a detour that the extraction shows is
  repaired on its extracted load: on run r25 the first round resized three
  size-1 buffers of the decode logic to ``sg13g2_buf_2`` (``place33412``,
  ``place37452``, ``place32281``), routed eight nets again, and its
  extraction read +0.110 ns of functional setup at slow where the estimate
  had read +0.110 ns; ``net33411`` came back at 428 um.
* Where a round's extraction reads load pins over their slew limit, a
  session of its own (``flow/teco_slew.tcl``) reads that extraction before
  any edit and gives each net's violating load pins one ``sg13g2_buf_2``
  that drives them alone, beside the macro edge nearest to them (or at
  their mean position), where their setup slack is at least 0.5 ns; the
  round's repair sessions follow. On run r28 sign-off read line-buffer
  macro 3's ``A_MEN`` at 0.657 ns against 0.5952 ns: its size-1
  ``sg13g2_nor2b_1`` driver, some 63 um from the pin, rises in 0.488 ns
  into 19 fF, the wire takes it to 0.651 ns at the pin, and every
  extraction of the repair stage read the pin at 0.63 to 0.66 ns while
  ``repair_design``, judging the net by its estimate, left it. Probe r31
  on run r30's result buffered the pin, routed one new cell, and its
  extraction read no electrical violator with the timing as before
  (record of run r31).
* Before the repair, the database's route guides are loaded into the
  global router (``grt::have_routes``, in the rounds' routing hook
  ``flow/teco_routes.tcl``). On a freshly reopened routed database, where
  every net is routed, ``repair_timing`` stopped with signal 11 in the
  global router's callback at its first resize (runs r21 and r22, and a
  trial on the repair stage's second pass); with the guides loaded it ran.
* Before the first round, each ``clk_cfg`` delay chain takes the trial edit
  that best improves the clock-tree check's four balances of ``clk_cfg``
  against ``clk`` (its group's and the block's, at slow and at fast), on
  the check's own figures at each corner and on the timed trials: its last
  stage swapped to ``sg13g2_buf_1``, ``_2`` or ``_4``, one buffer more, one
  less (``flow/teco_cfg.tcl``). On run r20's database the group read
  +0.039 ns at slow and -0.083 ns at fast (limits 0.150 and 0.075), and the
  block +0.110 and -0.020 ns. One more ``sg13g2_buf_1`` adds 0.090 ns at
  slow and 0.039 ns at fast, which meets the group's balance and takes the
  block's to +0.200 ns at slow (run r25 read +0.214 ns); the last stage
  swapped to ``sg13g2_buf_4`` adds 0.035 and 0.014 ns, which leaves every
  balance within its limit by 0.005 ns on the trial. The chain's buffers
  lose more delay from slow to fast (0.42 of it) than the trees' wires, so
  that no edit leaves more margin than that.
* The same step times the trial edits of each scan clock chain (the chains
  ahead of the muxes' scan inputs, with ``test_mode`` held high and a probe
  clock on the four scan clock ports, timed at the mux output) and makes
  the combination of at most one edit a chain that leaves the largest worst
  margin of the clock-tree check's scan subtree spread at slow and at fast
  (limits 0.150 and 0.075 ns). The clock tree's chain step trims these
  chains at the slow corner alone. On run r28's final database (RTL
  2d47264) the five subtrees spread 0.080 ns at slow and 0.135 ns at fast,
  group 1's the earliest at both, and the check failed at fast; the ECO had
  met its timing targets in round 0 and so had made no clock edit. Where
  the ``clk_cfg`` balances or the scan spread of round 0 leave less than
  0.005 ns to their limits (``TECO_CLOCK_MARGIN``), round 0 is now no
  result and round 1 makes the edits, however its timing reads. Run r29
  ran the changed ECO on run r28's repaired database: groups 0 and 3 lost
  the chain buffer next to their mux, group 1 gained one, and the
  ``clk_cfg`` chain took one more ``sg13g2_buf_2`` (the trials' spread
  0.134 and 0.054 ns, the ``clk_cfg`` margin from 0.010 to 0.039 ns).
  Routed, run r29 read 0.155 ns at slow (limit 0.150) and 0.048 ns at
  fast: group 3's removal moved it by -0.123 ns at slow against its
  trial's -0.087 ns. Every later round therefore times the trials again
  on its own extraction while the margin is missed; run r30's round 2
  read 0.127 and 0.060 ns (records of runs r29 and r30).

The repair stage's own extraction writes both corners in one session, and
there its fast SPEF came out about 10% under the hand-off view's in every
net's capacitance (run r20's database: ``net42888`` 0.3131 pF against the
view's 0.3481 pF, which is the typical 0.3956 pF times 0.88); one corner a
session, the same script gives the view's figure. The repair stage's
fast-corner repair and figures therefore rest on capacitance 10% low; its
hold at fast read 0.051 ns where sign-off read 0.036 ns on run r20. The
timing ECO extracts one corner a session, and its round 0 read run r20's
database at 0.036 ns, as sign-off did. The repair stage keeps its
extraction so that its result, and the stamp of its inputs, stand; its
next change should extract one corner a session too.

On run r26 (record of runs r21 to r26) the ECO made that swap, resized
the same three buffers, added one hold cell and routed ten nets again, and
sign-off read ``SIGNOFF PASS limestone-func``: setup +0.015 ns in ``func``
at slow (the port ``pix_tready`` to the output row), hold +0.051 ns at
fast. The clock-tree check read group 3's ``clk_cfg`` at +0.079 and
-0.066 ns and the block's at +0.146 and -0.005 ns, within their limits.

Both stages run again only when the content of their inputs changes
(``scripts/stage_stamp.py``: the scripts that they run and source, the
configuration, the constraints, the database that they start from, their
make variables and the tool's version).

12. RTL freeze
==============

The RTL was first frozen at commit 135464b. The first full pass (run r09,
commit 8195870, the same RTL) found no fault in the RTL. Its misses lay in the
clock tree, the routing, the size and in synthesis, which merged the
per-macro BIST launch registers of each memory into one set, against section
9 and the registered BIST bus at each macro. Synthesis therefore keeps every
register cell apart and under its RTL name: a hook before flattening marks
each register cell to be kept, state machines are not recoded and case
tables stay logic rather than ROMs. The gate-level ``scan`` failure of run
r09 came from the testbench, which checked outputs while a shift had loaded
the control registers with random data. The second full pass (run r10) kept
the RTL unchanged.

The RTL is frozen again at commit cfb999e, after one batch of changes, each
with its reason:

============================== ==========================================
Change                         Reason
============================== ==========================================
Pass one sends each segment    Stacked die rows that do not line up ran 6
to the datapath that frees     to 23 cycles over the bound, because the
first (section 5.2)            parity rule put a long segment behind a
                               short one on the same datapath (bench,
                               stacked run)
Registers that no output       With every register kept, 192 interpolator
depends on are removed         sum bits, the vertical shear's constant
                               lane-0 step and wide step registers and the
                               seven low bits of the sequencer's shear
                               partial product were laid out and stitched
                               (unit_size.py, 10,272 to 10,088 flip-flops)
Scan groups equalized by       Chains ran from 558 to 679 flip-flops
clock assignment (section      across groups (stitch of run r10)
10.2)
============================== ==========================================

After run r11 had started, the review of the pass-one schedule (design
review, section 6) found that a legal table with six narrow dies over a wide
one stopped the engine (C-04) and that five slowed it by 48 cycles a row
(C-05). The RTL therefore changed once more, at the commit that holds this
section: each pass-one datapath gets a lower bound on the first word of its
next segment, the walk reads an entry before it waits for queue room, and
datapath 0 stands back from a cache macro that datapath 1 also reads while
it is ahead (section 5.2). The change adds 40 flip-flops, and the scan
groups were balanced again (section 10.2). The layout of run r11 carries
the RTL of commit ac8d178, before this change; run r12 lays out this
section's RTL (commit 41aeee1), which stands frozen.

Synthesis in the flow keeps 10,136 flip-flops on the RTL of run r11 and
10,176 on this section's RTL. The flow's dead-logic elimination then removed
107 (run r11) and 106 (run r12) of them at the floorplan, because no output
reads them. The 106 of run r12 were found by comparing the flip-flops of its
synthesized netlist with those left in its floorplan database. The RTL now
leaves out every bit of these registers that no output reads. The table
below counts them in flip-flops of the synthesized netlist, beside those
that the floorplan of run r12 removed.

=================================== ================ ============
Register                            Removed at       Left out of
                                    floorplan        the RTL
=================================== ================ ============
Pass one, datapath 0, ``older``     18               24
Pass one, datapath 0, ``window``    21               24
Pass one, datapath 1, ``older``     24               24
Pass one, datapath 1, ``window``    23               24
Pass three, ``window``              10               12
Vertical shear, ``held_step``       10               10
Sum                                 106              118
=================================== ================ ============

The funnel reads window bits 12 to 83 at every offset. The three outer
pixels at each end of a pass-one window and the three lowest pixels of pass
three's window are therefore not registered, nor the three low pixels of
each ``older`` beat, which reach only those. The segment base from the
sequencer is a multiple of four, so the vertical shear holds each lane step
of lanes 1 to 7 without its two low bits, which never carry into the
position. Synthesis had left 12 of the unread bits as inputs of the funnel
multiplexer, on offsets that cannot occur, so the floorplan kept them
(window bits 8 to 10 and the matching ``older`` bits of datapath 0, window
bit 86 of datapath 1, window bits 8 and 11 of pass three). Synthesis of the
new RTL keeps 10,058 flip-flops. These are exactly the 10,070 that the
floorplan of run r12 kept, less those 12. Synthesis numbers the bits of
``older`` from zero, so RTL bit 12 appears as bit 0 in the netlist. The
floorplan of the new netlist removes no instance.

By ``scripts/unit_size.py`` the units hold 10,012 flip-flops and
1,096,075 um2 against 10,130 and 1,111,787 um2 before the change. The flat
netlist after the floorplan's buffer removal holds 1,198,839 um2 of standard
cells, ties included, against 1,196,305 um2 in run r12. The unit counts show
no such rise, so it comes from the restructuring of the flat synthesis. The
bench gives the same figures and cycle counts as on the RTL before the
change.

The cleanup came after run r12 and the release run r13, which lay out the
RTL of commit 41aeee1. The RTL now stands frozen at the commit that holds
this paragraph, and the next layout carries it. Its chains will hold 12
fewer flip-flops, and the group balance and the figures of the integration
notes will be measured again on that layout. Equivalence with the earlier
RTL was shown on the scratch copies of pass one and pass three with every
output proven equal, and on the vertical shear only with the two low bits
of the segment base held at zero. The floorplan of run r12 had removed the
same step bits as unread on the flat netlist, and no bench assertion checks
the base. The mutation run leaves one more
survivor on the cleaned RTL (design verification, section 3.8).

The BIST compare already takes the capture register at the macro pins
(section 9), so the worst setup path of run r10 asked for no RTL change. Its
delay lay in a size-1 placement buffer driving 530 fF, a matter for the
repair. The synthesized standard-cell area fell from 1,122,964 to
1,104,237 um2, which moves the routed utilization by about 0.4 points on the
core below, under one point, so the outline stands. Any later RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit.

The merge's hold of section 5.3 is such a change, for finding C-09 of the
design review: row 2 of the edges case ran 39 cycles over the throughput
bound, because the stream waited for its longer pass-two row. The hold adds
nine flip-flops to the merge, and synthesis keeps 10,067. Ten flip-flops of
pass one and the vertical shear change scan group to keep the chains within
one flip-flop (section 10.2). The RTL stands frozen at the commit that holds
this paragraph. Run r28 is its first layout, from an empty build folder:
synthesis keeps 144,617 cells with buffers and ties (68,672 without them)
against 145,668 for the register cleanup, and the routed standard-cell area
is 1,467,362 um2 against 1,474,563 um2 in run r27, so the utilization moves
from 54.6% to 54.5% and the outline stands. The design review of the hold
(section 13) found two kinds of row that still exceed the bound, which
section 6.2 lists.

The pacing of rows without an owned window (sections 5.2 and 5.3) is the
next such change, for finding H-01: the stream ran ahead of pass two on
those rows, and the next owned row took the excess (436 cycles after four
trimmed rows in a stacked overlap). The table port's walk order and the
lag of paced markers (section 5.3, review section 19) follow it. The RTL
stands frozen at commit 80d6e3b, which holds both, with 10,110 scan
flip-flops (section 10.2). Run r38 lays it out: its final database holds
1,487,030 um2 of standard cells, 54.9% of the core with the macros, against
1,468,485 um2 in run r32's, and it is signed off, so the outline stands.

The outline that 53% utilization gives is derived from the cell area of the
routed design of run r09, measured by ``scripts/check_floorplan.py`` (fill
and decap excluded, antenna diodes included):

=================================== =====================
Item                                Value
=================================== =====================
Standard cells                      1,390,262 um2
Macros (14)                         1,335,388 um2
Sum                                 2,725,650 um2
Core at 53%                         5,142,736 um2
Core at 1.4:1, exact                2,683.25 x 1,916.61 um
Core on the site grid               2,683.68 x 1,916.46 um
                                    (5,591 sites of 0.48 um by
                                    507 rows of 3.78 um),
                                    5,143,165 um2, 53.00%,
                                    aspect 1.400
Die with the pin margins            2,714.40 x 1,946.70 um,
(15.36 um at the sides, 15.12 um    5,284,122 um2
at top and bottom)
=================================== =====================

Run r09 was laid out on the core of section 11.2 (2,608.80 x 1,863.54 um),
which its routed cells fill to 56.1%. The tree, the timing repair and the
antenna diodes added more area than the placed design of run r03 showed. The
next layout takes the outline above, with the tiers of section 11.2 scaled to
the taller core.
