.. ==========================================================================
.. r02_r03_resized_core.rst  Shared ties, scan flops and the resized core
.. ==========================================================================

=========================================
r02 and r03: shared ties and resized core
=========================================

Both runs took RTL between commits. Run r02 took part of the timing changes
that commit 3902e37 holds, and r03 the RTL with the later timing changes of
commit bdc1b7f but without its scan regrouping.
Both ran through detailed placement with three changes from r01.

* Tie cells are merged after the stock repair, eight loads to a tie at most,
  because ``repair_tie_fanout -max_fanout`` left one tie per load. The tie
  count fell from 11,858 to 1,548.
* Every flip-flop is swapped to its scan twin before the grid is built, so the
  placed timing carries the scan multiplexer. ``scan_en`` drives 9,700 pins
  and gets its buffer tree in the resize step.
* The core was enlarged for 53% at placement (plan, section 11.2).

Results
=======

The table compares the three runs. Timing uses ideal clocks at the slow
corner with 5% derates.

======================= ============= ============= =============
Figure                  r01           r02           r03
======================= ============= ============= =============
Core (um)               2,300x1,641   2,576x1,841   2,609x1,864
Placed cells            91,183        72,556        78,419
Tie cells               11,858        1,504         1,548
Scan flip-flops         0             9,352         9,700
Utilization             67.3%         53.0%         52.9%
Setup WNS (ns)          -0.281        -0.386        -0.457
Setup TNS (ns)          -5.595        -5.59         -7.82
Hold WNS slow/fast (ns) -0.455/--     -0.570/-0.230 -0.408/-0.170
GR overflow             not run       870           1,032
======================= ============= ============= =============

In r03 the worst setup path (-0.457 ns, 44 endpoints) was the BIST data
broadcast: one bit from the controller in the south band to the BIST data
pins of all fourteen macros, which repair built as an 18-deep chain of
buffers. Pass one followed at -0.015 ns (``second`` to the walker's current
slot, about 30 levels with a large fanout). The SRAM capture registers had
+0.21 ns (line buffer) and +0.49 ns (cache) after the macros' 5.25 ns
clock-to-output. Hold misses with ideal clocks sat at the SRAM inputs, which
the early macro clocks are meant to cover.

Global routing on a copy of the r03 database left 1,032 overflows, at most 7
in a tile, at the output-row pin channel at the east edge, the line-buffer
channel near (600, 600) um and the cache channel near (1,400, 1,600) um.

Fix
===

The BIST bus is registered inside each macro wrapper (commit 28cf5cb), with
one more drain cycle in the controller, so the compare still follows each
read by two cycles. The overflow at the channels is left to the clock tree and
routing runs, where the layer adjustments are set.
