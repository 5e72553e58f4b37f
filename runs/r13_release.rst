.. ==========================================================================
.. r13_release.rst  Release run on commit 3a74e07
.. ==========================================================================

===================================
r13: release 1.0 on commit 3a74e07
===================================

Run r13 is ``make signoff`` in a fresh clone of commit 3a74e07 with an
empty build folder, started at 00:45 UTC, followed by one ``signoff run
signoff/limestone.toml --release`` on its final database. A script started
the release run once the flow had written ``6_final.odb``, ``6_final.gds``
and ``1_2_yosys.v`` and the four-state reset check had run. The RTL is that
of commit 41aeee1 and the flow that of commit 9e539bb, both unchanged at
3a74e07, so the run repeats run r12 from scratch at the same twelve
threads. It ran through every stage once, with no stop.

Flow
====

==================================== ========== ===========================
Stage                                Time       Result
==================================== ========== ===========================
Synthesis                            2 min 18   10,176 flip-flops
Floorplan, macros, taps, grid        2 min 04   850 cells removed, 106 of
                                                them flip-flops
Global placement and resizing        16 min 41  scan groups 2,520, 2,517,
                                                2,517, 2,516; chains of 629
                                                or 630
Detailed placement                   3 min 34
Clock tree and repair                15 min 44
Global route                         25 min 22  zero overflow
Detailed route                       51 min 40  0 violations
Fill, GDS, final report              8 min 09   85,592 cells, 54.2%
==================================== ========== ===========================

The flow took 2 h 06 min from the start to the final GDS. Its final DEF is
byte for byte that of run r12, and each stage log differs from r12's only in
run times and the checksums of its database, so every figure of run r12's
record holds for r13.

Release run
===========

The release run began at 02:52 UTC, while ``make signoff`` built the views,
and took 35 min 11 s. Its verdict, as printed:

.. code-block:: text

   SIGNOFF FAIL limestone-func (not signed off): 26 passed; failed: slack,
   clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check of function, logic, layout and decks passed: ``lock``,
``design``, ``bench`` (13 of 13), ``coverage`` (99.2% of lines, 98.5% of
branches), ``mutants`` (27 of 30, 18 of 20), ``gatesim`` (18 of 18),
``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``,
``macros``, ``grid``, ``routing`` (0 violations), ``antenna``, ``power``
(173.7 mW), ``ir`` (0.763%), ``drc`` (3 of 3 items, the kit's deck in 35
minutes), ``lvs`` (11 of 11), ``corners``, ``parasitics``, ``sdc``,
``constrained``, ``exceptions`` and ``goals``. The failed items:

=========== ================================================================
Check       Items
=========== ================================================================
slack       setup -2.453 ns in ``func`` at slow (115 of 22,019 endpoints,
            TNS -27.07 ns), pattern-cache macro 0's BIST compare; hold
            -0.012, -0.013 and -0.071 ns in ``func`` at slow, typical and
            fast; shift -0.096, -0.084 and -0.085 ns at ``scan_in[13]``;
            capture -0.278, -0.265 and -0.252 ns (48, 61 and 302 endpoints)
clocks      clock slew 657.8 ps at typical on 11 register clock pins of
            pattern-cache macro 1's read data, in each mode (limit 150 ps)
electrical  slew over on 150 pins at slow (worst 3.41 ns against 2.507),
            capacitance over on 52 pins (worst 526.7 fF against 300 at a
            pattern-cache read-data register), 8 and 4 byte-mask pins of
            pattern-cache macro 1 over the slew limit at typical and fast,
            22 ports without a buffer
record      ``setup_slack_ns`` and ``excepted_endpoints`` against
            ``runs/signoff.csv``, which still held run r11's figures
=========== ================================================================

The release bars allow nothing open, so the pending list does not change
this verdict. ``runs/signoff.csv`` now holds this run's figures, copied from
its report. The report itself stays in the run's build folder, which is not
committed.

make signoff's own run
======================

``make signoff`` went on after the release run with its own checks on the
final database (floorplan, scan groups, scan shift through all 16 chains,
read-back of the views) and its whole sign-off run.

The floorplan check, the placed checks, the scan group check (chains of 629
or 630), the scan shift simulation through all 16 chains on the final
netlist, the layer densities and the read-back of all nine views against
the flat block passed, and every bad input was rejected. The clock-tree
check failed at both corners with run r12's figures (group 0 skew 0.843 ns,
clk_cfg +0.419 ns, 10 of 14 SRAM leads outside their window, scan subtrees
0.802 ns apart at slow). The whole sign-off run ended:

.. code-block:: text

   SIGNOFF FAIL limestone-func (not signed off): 26 passed; failed: record;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults

Slack, clocks and electrical stand in the pending list, so they count as
open there, and ``record`` failed as in the release run. The shift
workload's IR variant passed with 53.59 mW and a worst static drop of
0.240% (2.88 mV). ``make signoff`` ended at 05:10 UTC, 4 h 25 min after its
start, with exit status 2 because of the clock-tree check, the record and
the open items.

Release
=======

Commit 3a74e07 is release 1.0. The design is not signed off: setup, hold
in every mode, clock slew, the electrical limits, the own clock-tree limits
and the throughput bound stay open, each with its figure and the attempts
made in ``signoff/pending``.
