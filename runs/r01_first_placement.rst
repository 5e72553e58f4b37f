.. ==========================================================================
.. r01_first_placement.rst  First placement of the full design
.. ==========================================================================

=============================
r01: first placement
=============================

The first full synthesis of the RTL (eight pixels per cycle) was placed on the
tiered floorplan of the plan, with a core of 2,300.16 x 1,640.52 um. The run
stopped after detailed placement.

Results
=======

The figures below are from the flow's reports of this run.

================== ============ ============
Stage              Cells        Utilization
================== ============ ============
Synthesis          147,280      --
Floorplan          83,652       66%
Global placement   91,039       67.2%
Detailed placement 91,183       67.3%
================== ============ ============

Synthesis left 76,864 buffers from ABC, which the floorplan step removed. It
then added 11,352 tie cells, one for each tied pin, almost all of them on the
reset pins of flip-flops that have no reset (the kit has no flip-flop without
one). The placed design holds about 54,800 logic cells, 9,300 flip-flops,
11,900 tie cells, 15,000 buffers and inverters and 260 clock gates.

Setup missed by 0.281 ns (TNS -5.595 ns) with ideal clocks. Every worst path
started at ``u_sequencer.frame_rows[1]`` and ran through a ripple chain of
about 40 gates to the pass-one row counters (``u_hshear1`` write row) and the
sequencer's pass-one queue. Routability-driven placement ended with a weighted
congestion of 1.17.

Diagnosis and next steps
========================

* The row-limit comparison is computed from the frame size in the same cycle
  as it is used. It is moved into registers computed at frame start.
* The tie cells are shared, up to the kit's fanout limit of eight, which
  removes about 10,000 cells.
* At 67% the core is far above the 53% target. The logic area is about
  1.0 mm2 against the plan's 0.66 mm2, so the core is enlarged at the same
  aspect ratio.
* Scan flip-flops were not yet in this run, so its slack lacks the scan
  multiplexer's delay.

Not run: clock tree, routing, hold repair and every sign-off check except the
early run, which gave PARTIAL with its lock, sdc, constrained and exceptions
checks passing.
