.. ==========================================================================
.. integration.rst  Limestone-DSE notes for chip integration
.. ==========================================================================

=======================================
Limestone-DSE chip integration notes
=======================================

1. Block
========

Limestone-DSE is delivered as one flat hard macro with its GDS, LEF abstract,
Liberty views for each mode and corner, the scan-inserted netlist, SPEF for
each corner, the SDC for each mode, the pin list and the scan-chain
definition. It carries no metal fill. Signals use Metal1 to Metal5, and the
supply is brought in on TopMetal2.

2. Clocks
=========

``clk_cfg`` must be divided from ``clk`` with its rising edges on every second
rising edge of ``clk``. The block times every path between the two clocks
single-cycle on ``clk`` and allows 0.2 ns of pin skew between them, in setup
and in hold. The chip must keep the arrival of ``clk_cfg`` at its pin within
0.2 ns of ``clk``.

In capture the four scan clocks are timed as aligned with 0.2 ns of allowance
between any two of them. The chip's scan clock paths and the tester together
must keep the skew between ``clk_scan0`` to ``clk_scan3`` at the block pins
within that allowance. In shift the tester places their edges 2.5 ns apart, in
group order.

3. Resets
=========

Each reset pin enters a two-flop synchronizer of its own domain. A reset must
be held low for at least four cycles of its clock with the clock running. The
two resets are independent, and the effect of each alone is given in the
specification, section 8. The die table has no reset, so the host writes all
16 entries after power-up, with ``VALID`` at 0 in unused ones.

4. Streams
==========

The pattern store sends pattern rows in the order that the specification,
section 4.2, defines from the die table, with ``pat_tuser`` on the first beat
of each frame. A beat that is waiting on the stream when a frame starts
without ``pat_tuser`` is discarded.

5. Power
========

The block is fed from five taps per rail on TopMetal2 at its north edge and
five at its south edge. Its own static drop is held to 1.6% of the supply at
the workload's power, which is its share of the chip's 2% budget at 1.25 times
that power. The chip's grid, bumps and package must keep their own drop to
the taps within the rest of that budget, because the two drops add.

6. Fill
=======

Fill is added at chip level, top-down, after the block is frozen, as
"Using advanced planarity analysis to drive smarter filling strategies"
(section "Selecting a flow for your design goals") describes for frozen
blocks. Fill adds coupling capacitance to nearby signal wires ("Pattern
Density, Dummy Fill and DFM", section 10.3), and the block's timing was
signed off without it. Fill should therefore keep its keep-out distance from
these nets:

* the through bus between its two register stages (``xbus_i`` to ``xbus_o``
  crosses the centre band east to west in one cycle),
* the clock trunks from ``clk``, ``clk_cfg`` and the scan clock pins to the
  group clock multiplexers,
* the pixel stream outputs at the east edge.
