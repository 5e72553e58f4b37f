.. ==========================================================================
.. verification.rst  Testbench runs, coverage and mutation results
.. ==========================================================================

=======================================
Limestone-DSE verification
=======================================

1. Testbench
============

The top-level testbench (``tb/limestone_tb.sv``) was written from the
specification and the interface specification. It drives the AXI4-Lite port
with random delays, the pattern stream with optional gaps and the pixel sink
with optional back-pressure. It compares every pixel word of every frame
with the expected words that the reference model (``model/limestone_model.py``)
writes into ``tests/cases/`` through ``model/make_cases.py``. It also checks
``pix_tuser`` and ``pix_tlast``, the AXI hold rules, the ports held idle in
each reset, and ``xbus_o`` against ``xbus_i`` of two cycles earlier in every
cycle of every run.

The runs are listed below. Each is a plusarg of the testbench.

============== ==============================================================
Run            Cases
============== ==============================================================
``workload``   4 x 4 panel with side-by-side overlaps of 2 to 4 words, a seam
               inside a word, stacked die rows with four-die corners, a street
               of blank rows, shears up to 1 mrad, and 16 dies in one row at
               a 128-pixel pitch; prints ``FIGURE row_overhead_cycles``
``basics``     a zero-shift die (level 15 included), pass-one phases 0 to 15
               at offsets -2 to 1, the lane at row offset -2 and phase 15 at a
               segment boundary, frame edges, the R-01 seam, the R-02 stacked
               rows with a 16-row overlap, 130-row dies for pass-three phases,
               and the throughput bound on the frames that meet it
``core_reset`` core reset in mid-row, START and a pattern beat in the first
               cycle after release, registers and table read back, a new frame
``cfg_reset``  configuration reset in mid-frame, an access in the first cycle
               after release, reset values, the frame finishing correctly
``stalls``     pixel back-pressure of 40 to 75% and pattern gaps of 20 to 85%
``axi``        field widths, byte strobes, unmapped addresses, table writes
               refused while busy, W1C, interrupt, read and write on one edge
``pattern``    stale beats before ``pat_tuser``, framing errors and PAT_ERR
``bist``       BIST abandoned by a core reset, a full run on all 14 macros,
               its duration, a W1C on the edge that sets BIST_DONE, a frame
               after the BIST
``scan``       scan clocks in capture with the functional clocks stopped,
               1,000 shift cycles of random ``scan_in`` (the last 300 are the
               shift workload of the second static IR run), then a core and
               configuration reset and a frame
============== ==============================================================

The ``scan`` run does not compare ``scan_out`` on RTL, where the chains are
not stitched. The chains are checked on the stitched netlist by the scan shift
simulation (``scripts/scan_shift_check.py``).

No register has a defined value at power-up or after test mode, because a
shift loads every register of the stitched netlist from ``scan_in``. The
pixel stream and the AXI4-Lite responses are therefore not checked from
power-up, and from each rise of ``test_mode``, until both resets have been
held for four cycles. The idle checks in reset, ``scan_out`` outside test
mode and the through bus and register checks of capture stay on throughout.

2. Results
==========

The figures below are from the CI run of record r04 on commit cdeb119
(``--only lock,design,bench,coverage,mutants``). An earlier run on commit
bdc1b7f drew a slightly different set of mutants and caught 26 of 30 and
15 of 20.

===================================== ================ ==========
Check                                 Result           Bar
===================================== ================ ==========
Bench runs                            9 of 9 pass      all
RTL simulation time, all runs         15.8 s           40 s
Line coverage                         98.9%            90%
Branch coverage                       98.2%            90%
Mutants caught, all modules           27 of 30         85%
Mutants caught, control logic         16 of 20         70%
``FIGURE row_overhead_cycles``        0                0 or less
===================================== ================ ==========

3. Surviving mutants
====================

The table lists the survivors of both runs. Each was
examined, and the table gives the reason for each. The
inverted scan clock is a weakness of the testbench, which checks capture only
through transfers that either clock edge completes.

========================================== ==================================
Mutant                                     Reason it survives
========================================== ==================================
cache macro 1 ``read_issued`` stuck at 1   The capture register also loads on
                                           cycles without a read, and its
                                           value is used only after a real
                                           capture, where it is the same.
ingest slot compare, bit 2                 Slot 7 is allocated only when all
                                           eight slots are busy, and its row
                                           can then never be the smallest
                                           row of the next set (checked by a
                                           search of 200,000 legal tables).
``clk_scan3`` inverted at the              The configuration domain works on
configuration clock mux                    either edge of the scan clock in
                                           the scan run, so the run does not
                                           tell the edges apart.
engine clock gate enable in reset          A power-saving enable: gated units
                                           hold a fixed state while idle.
pass-one ``drop`` (two mutants)            ``drop`` acts only when a queued
                                           segment has been passed, which
                                           needs three nested segments on one
                                           datapath, excluded by the table
                                           rules.
pass-one ``tail_end``, ``next_known``      Equivalent: ``next_end`` is only
stuck at 1                                 set while ``next_known`` is set.
line-buffer BIST read enable,              Both only add macro reads whose
pass-two ``in_box`` read enable            data no output uses.
========================================== ==================================

4. Known misses
===============

The throughput bound of the specification, section 6.2, is not met in two
cases, which the ``basics`` run prints row by row.

* Stacked die rows whose dies do not line up run 6 to 23 cycles over the
  bound in the rows of the overlap.
* A frame whose owned windows start at row 0 runs 39 cycles over at row 2.

The workload figure, which the goal judges, is 0.

5. Own checks
=============

The project's own scripts cover what ``signoff`` does not measure. Each was
seen to fail on the bad input in the last column.

=========================== ============================= =============================
Script                      Checks                        Bad input
=========================== ============================= =============================
``check_floorplan.py``      utilization, outline, macro   ``floorplan_wrong_layer.mk``,
                            orientation, grid, halos,     ``macro_illegal.tcl``
                            channels, pin edges, taps,
                            routing layers
``checks_placed.tcl``       unconstrained endpoints,      ``sdc_unconstrained.sdc``,
                            queries that match nothing,   ``sdc_missing_port.sdc``,
                            floating supply pins          ``supply_floating.tcl``
``scan_groups_check.py``    group shares, chain balance   ``scan_chains_bad.tsv``, and
                            and purity, lockups, gate     the r03 stitch (group 1 at
                            branches, synchronizers       30.8%)
``scan_shift_check.py``     shift through all 16 chains   ``scan_shift_rewire.tcl``
                            on the stitched netlist
``x_reset_check.py``        no control output unknown     ``x_reset_bad.v``
                            after reset (Icarus, four
                            states)
``limestone_model.py``      table rules and the model's   a nested three-segment table
                            own arithmetic                in its self-check
``clock_tree_check.tcl``    skew and insertion per group  ``clock_late_sinks.tcl``: an
                            and domain, ``clk_cfg``       SRAM moved to the leaf net of
                            against ``clk``, SRAM clock   a register that launches into
                            lead, shift stagger, scan     it, and that register behind
                            clock insertion of the        a buffer chain
                            subtrees at the registers,
                            hold-buffer share of the
                            cell area
``layer_density.py``        metal and via density per     a GDS without the top cell,
                            layer and window of the GDS,  and an SRAM macro's GDS read
                            against the kit's rules       as the top, which has no
                                                          upper metals
=========================== ============================= =============================

On the routed design, ``make final_checks`` runs the floorplan, placed, scan
group and scan shift checks again on the final database and its netlist, the
clock-tree check at the slow and the fast corner in the ``func`` and
``shift`` modes from the extracted parasitics of the hand-off views, and the
layer density of the final GDS, then the bad inputs of every flow check.

The four-state check first failed on the RTL itself: ``pix_tlast`` and
``pix_tuser`` were unknown after reset, taken straight from queue entries
that have no reset. They are now qualified by ``pix_tvalid``.

6. Final netlist
================

Run r10 ran the bench on the synthesised and on the final netlist of the
routed design under ``signoff`` (``gatesim``), from three random starts and
from all ones: every run passed on both netlists, the ``scan`` run included.
In run r09 the ``scan`` run had failed on the final netlist at 4,112 ns.
The first difference from the RTL run lay at the first shift edge, where
the stitched chains loaded ``u_sequencer.run`` and
``u_output_row.out_count[2]`` from ``scan_in`` and the engine put out a pixel
beat while the functional clock still ran. The bench had checked outputs in
that undefined state, and it now holds those checks off as section 1
describes. The same run is the random-data shift workload of the second
static IR run, which then measured.

The ``rtl`` proof of run r10 was complete: every register and macro input of
the final netlist was proved against the RTL, with no register left without
a partner. In run r09 flat synthesis had merged the per-macro BIST launch
registers of each memory into one set and recoded some state registers, so
414 RTL registers had no partner and 1,239 next states could not be proved.
Synthesis now keeps every register cell apart and named (specification,
section 12). ``equiv`` proved the final netlist equal to
the synthesised one in both runs.

The own checks on the final database and netlist of run r10 (``make
final_checks``) gave: scan groups and chains pass, the scan shift simulation
through all 16 chains passes, utilization 53.8% passes against 53%, layer
density measures, and the clock-tree check fails the items listed in the
record of run r10. Each of their bad inputs was rejected in the same run.
