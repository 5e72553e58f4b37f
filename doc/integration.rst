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

The routed block of run r10 has these densities over the whole die, from
``make -f flow/Makefile density``: Activ 32.0%, GatPoly 21.7%, Metal1 25.1%,
Metal2 16.2%, Metal3 20.8%, Metal4 14.4%, Metal5 9.5%, TopMetal1 10.3% and
TopMetal2 15.1%. Every metal lies under the kit's minimum density, and the
emptiest 800 um windows of Metal4 hold 1.5%, so the chip's fill must reach
into the block's channels and over its macros. The run's record gives the
window counts.

7. Views
========

``make views`` writes the hand-off views from the final database into
``build/flow/views``, each in an OpenROAD session of its own. They are built
files and are not committed.

=============================== ===============================================
File                            Content
=============================== ===============================================
``limestone.lef``               abstract: pins, and every occupied layer
                                blocked whole; supply pins as the TopMetal2
                                taps
``limestone.v``                 logical netlist of the final database, fill,
                                tap and diode cells left out
``limestone_power.v``           the same netlist with supply pins, every
                                physical cell included
``limestone_pins.tsv``          each pin: bus, direction, layer, centre, edge
                                and the clock it is timed against
``limestone_scan_chains.tsv``   the 16 chains in shift order, with their
                                ports, clocks and lockup latches
``limestone_MODE.sdc``          the constraints of ``func``, ``shift`` and
                                ``capture``
``limestone_CORNER.spef``       parasitics at ``slow``, ``fast`` and ``typ``
``limestone_MODE_CORNER.lib``   timing model of each mode at each corner,
                                written in a session with that corner alone,
                                from the mode's constraints without
                                ``set_driving_cell``
=============================== ===============================================

The kit's extraction rules describe nominal interconnect only, so the slow
and fast parasitics are the nominal extraction scaled by the kit's own
spread of its maximum and minimum rule sets: 1.20, 1.10 and 1.14 on
resistance, coupling and ground capacitance at the slow corner, and 0.80,
0.90 and 0.86 at the fast corner. Sign-off extracts its own parasitics and
does not read these files.
