.. ==========================================================================
.. r11_third_full_pass.rst  Third full pass after the RTL batch
.. ==========================================================================

==================================
r11: third full pass to sign-off
==================================

Run r11 took the RTL of commit ac8d178 (the second freeze) from synthesis to
GDS at twelve threads, with the flow as committed up to 2e3b309. It answers
the misses of run r10 class by class: the scan groups are equal, hold is
repaired in every mode after the tree, the die table's lane clocks route
without the non-default rule, repair keeps margins on slew, capacitance and
setup, the scan chains are trimmed again on the global routes, and routing
runs on to a clean end with antenna repair after it. The global-route stage
ran three times (see below), and every other stage once.

.. image:: r11_routed.png

*Routed layout of run r11, from* ``make -f flow/Makefile image`` *on
6_final.odb, reduced with* ``convert -resize 900x -colors 64``.

Changes against r10
===================

The changes below were made together, each for a cause read in the reports
of run r10 or in the review of its RTL.

================================ ==========================================
Change                           Cause in run r10
================================ ==========================================
RTL batch of the specification,  throughput misses of stacked rows, 192
section 12 (schedule, dead       dead interpolator flops, chains of 558 to
registers, scan groups by clock  679 flops across groups
assignment)
Non-default rule taken off the   47 router violations and 6 shorts, all at
480 lane clock nets of the die   the lane clock roots
table
20% slew and capacitance margin  345 slew and 89 capacitance pins over at
in every repair_design, setup    sign-off, on nets sized by estimates
margin 0.1 ns
Hold repaired in ``shift`` and   capture hold -2.157 ns and shift hold
``capture`` after the tree, then -0.473 ns, repaired in ``func`` only
``func`` setup and hold again
Scan and ``clk_cfg`` chains      scan subtrees spread 1.589 ns after
trimmed again on the global      routing, clk_cfg 0.466 ns late
routes, SRAM feeds re-picked
``test_mode`` case released      a 135-load ``test_mode`` net with 4.5 ns
before repair                    slew
Detailed routing to iteration    47 violations left at iteration 6, 37
12, antenna repair after it      antenna nets
Twelve threads                   detailed routing took 1 h 25 at eight
================================ ==========================================

Stages
======

===================== ========= ================================================
Stage                 Time      Result
===================== ========= ================================================
Synthesis             2 min 25  10,136 flip-flops kept
Floorplan and grid    2 min 04  dead-logic elimination removes 830 cells, 107
                                of them flip-flops (10,029 left)
Placement             28 min 39 scan groups 2,507, 2,506, 2,508 and 2,508
                                flops (25.0% each), chains 626 or 627, one
                                lockup latch; 79,140 cells
Clock tree and repair 21 min 35 84,041 cells, 1,178 hold buffers (1.35% of
                                the cell area)
Global route          38 min 48 zero overflow (third attempt)
Detailed route        1 h 13    0 violations after iteration 5 (44 min 46 s), then
                                two antenna rounds with 64 diodes
Fill, GDS, report     8 min 28  84,982 cells, 53.9% utilization, 6_final.gds
===================== ========= ================================================

Clock tree
----------

The tree builder and the hook's repair left, by the placement estimate:

========= ======== ======== =====================================
Mode      Setup    Hold     Repair
========= ======== ======== =====================================
shift     +3.222   -0.294   hold to +0.031 ns
capture   +13.022  -1.853   hold to +0.031 ns
func      -1.225   -0.124   setup to -0.293 ns, hold to +0.030 ns
========= ======== ======== =====================================

The capture hold buffers cost functional setup (from -0.293 to -1.225 ns
before the last round), which the round of functional setup repair without
buffer removal brought back to -0.293 ns (TNS -4.27 ns). The scan chains
took 0 to 22 buffers and left the subtrees 0.070 ns apart at their
registers. The ``clk_cfg`` functional chain took 19 buffers and brought its
registers to 3.793 ns against 3.755 ns for the ``clk`` registers. Group
skews at the slow corner were 0.401, 0.298, 0.504 and 0.386 ns (0.191 ns on
the ``clk_cfg`` subtree), against 1.015, 0.360, 0.583 and 0.684 ns in r10.

Global route
------------

Global routing had no overflow (Metal2 33.2%, Metal3 41.3%, Metal4 8.4%,
Metal5 13.6%). The stock repair took 12 minutes for 355 buffers on 281 nets
(the 20% margins) and left setup at +0.067 ns with 3 endpoints under the
0.1 ns margin, and 157 hold buffers. The hook trimmed the chains on the
global routes (15, 8, 8 and 2 buffers on groups 0 to 3, one taken off the
``clk_cfg`` chain), for a spread of 0.122 ns, and repaired antennas with
225 jumpers and 265 diodes in five rounds.

The stage ran three times. The first two stopped in the hook's hold repair
of the test modes:

.. code-block:: text

   modes: shift   setup    3.148 ns  hold   -0.045 ns  setup tns     0.000 ns
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

The first attempt called repair_timing inside an incremental routing session
of the script's own, and the second outside one, with the same error. The
resizer keeps state across ``sta::clear_sta``, which loading a mode's
constraints calls, and the same cause crashed the post-route repair stage
in its second mode on a small design. The hook therefore leaves hold in the
test modes to the post-route stage, whose rounds each run in a session of
their own. The third attempt ran without it.

Timing of the global-route database by the placement estimate (a session of
its own, ``load_mode`` of each mode):

========= ================ ================
Mode      Slow setup, hold Fast setup, hold
========= ================ ================
func      +0.086, -0.035   +2.307, +0.004
shift     +3.481, +0.203   +8.832, +0.027
capture   +13.281, -0.031  +17.902, -0.310
========= ================ ================

Detailed route
--------------

The router went from 32,533 violations after iteration 0 to 10,974,
10,328, 237, 7 and 0 after iteration 5, in 44 min 46 s at twelve threads,
against 47 violations left after iteration 6 in 1 h 25 min in run r10. With
the lane clock nets on default rules, the die table's cluster routed like the
rest. The antenna check after routing found 34 nets over the ratio, and the
repair added 55 diodes and routed the touched nets again.

Sign-off
========

The sign-off run was split so that its parts ran side by side, each with an
``--out`` of its own, from a work tree of commit 1cd9f26 (the RTL, flow and
constraints of the run) with ``build/flow`` linked to the run's folder:
``--only drc``, ``--only lvs``, ``--only gatesim``, ``--only logic``,
``--only lock,design,bench,coverage,mutants,layout,timing,project --record``
and the shift workload's ``--only power,ir`` variant. No single whole run
exists for r11, so no verdict of a whole run exists either. The pending list
of that commit still held r10's rows, so the checks that r11 no longer fails
(``antenna``, ``routing``, ``clocks`` and ``lvs``) show as failures of the
list itself: every item of their own passed.

================= ============ ============ ====================================
Check             Result       Items passed Figure
================= ============ ============ ====================================
lock              PASS         2 of 2
design            PASS         14 of 14
bench             PASS         13 of 13
coverage          PASS         3 of 3
mutants           PASS         2 of 2
gatesim           PASS         18 of 18     every run on both netlists
size              PASS         2 of 2       144,558 synthesized cells, 10,136
                                            registers
structure         PASS         7 of 7
equiv             PASS         6 of 6
rtl               PASS         6 of 6
crossings         PASS         5 of 5
placement         PASS         3 of 3
macros            PASS         11 of 11
grid              PASS         7 of 7
routing           row only     6 of 7       0 router violations, 5,771,070 um
antenna           row only     1 of 2       no net over the ratio
power             PASS         4 of 4       172.7 mW on the functional frame
ir                PASS         2 of 2       0.77% (9.25 mV)
lvs               row only     11 of 12     no open, no short, 517 ports
drc               row only     3 of 4       862 rules, no marker (see below)
corners           PASS         15 of 15
parasitics        PASS         3 of 3
slack             open         --           setup -0.787 ns; hold see below
clocks            row only     36 of 37     clock slew 124 ps
electrical        open         --           115 slew and 67 capacitance pins
sdc               PASS         30 of 30
constrained       PASS         26 of 26
exceptions        PASS         3 of 3
goals             PASS         2 of 2
levels, faults    N/A          --
record            N/A          --           17 figures written
================= ============ ============ ====================================

The ``drc`` part had not ended when this record was first written. It was
run again later from the same work tree and GDS
(``--only drc``, 81 minutes): the kit's deck ran 862 KLayout rules and
left no marker, and the GDS matched the database in wires and cells. Its
one failed item is the list's own: the pending row ``limestone:drc`` still
stood, and was then removed.

Timing against run r10, at the slow corner unless named:

======================= ===================== ===========================
Item                    r10                   r11
======================= ===================== ===========================
Setup, ``func``         -1.119 ns, 121        -0.787 ns, 25 endpoints,
                        endpoints, -24.2 ns   -6.37 ns
Hold, ``func``          -0.103 ns (fast       -0.033 ns (fast -0.060 ns,
                        -0.155 ns)            21 endpoints)
Hold, ``shift``         -0.473 ns, 14         +0.087 ns (fast -0.013 ns,
                        endpoints             2 endpoints)
Hold, ``capture``       -2.157 ns, 102        -0.129 ns, 10 endpoints
                        endpoints             (fast -0.260 ns, 92)
Slew pins over          345                   115
Capacitance pins over   89                    67
Router violations       47                    0
Antenna nets over       37                    0
LVS shorts              5                     0
======================= ===================== ===========================

The worst setup path runs from pass-one datapath 1's ``second`` flag into
the pattern cache's launch address, through the cache read arbitration. Hold
in ``func`` misses from the BIST result into the configuration read data,
from ``clk`` to ``clk_cfg``, whose group-3 subtree lies 0.50 ns after the
``clk`` registers on the extracted parasitics. Capture hold misses between
groups, where the scan subtrees spread 0.70 ns after routing. Both are the
work of the post-route repair stage, which was not run on this layout. The
worst slew and capacitance sit on pattern-cache read-data registers driving
up to 530 fF. Sign-off also finds 19 ``scan_in`` ports that reach logic with
no buffer between.

The shift workload's IR variant measured 53.41 mW and a static drop of
0.244% (2.93 mV), against 1.6%.

Own checks on the final database
================================

``final_checks`` ran its parts one by one on the final database, with the
scripts of commit 1cd9f26 except where named:

* Floorplan check: 0 failures, utilization as above.
* Scan groups: the check of commit 1cd9f26 found no clock root, because the
  repair had buffered the ``test_mode`` net at every group multiplexer, and
  four ``scan_out`` nets carried wire buffers. With both traced through
  buffers (commit after 1cd9f26), ``SCAN GROUPS PASS``: 2,507, 2,506, 2,508
  and 2,508 flops, all 16 chains 626 or 627 flops, one lockup latch. The
  check's bad input was rejected again.
* Scan shift simulation through all 16 chains of the final netlist:
  ``SCAN SHIFT PASS``.
* Clock trees (fixed script, slow corner, extracted parasitics of the
  views): group skews 0.649, 0.397, 0.592 and 0.290 ns pass against 0.752;
  ``clk_cfg`` registers 0.501 ns after ``clk`` in group 3 (limit 0.150); six
  SRAM clocks lead by 0.06 to 0.27 ns, under the 0.3 to 0.8 ns window; the
  scan subtrees spread 0.700 ns in ``shift`` (limit 0.150), where the
  global-route estimate had read 0.122 ns; hold buffers 1.51% of the
  cell area.
* Views from the final database, and their read-back in a small top against
  the flat block: all nine models pass (926 checks in ``func``, 994 in
  ``shift`` and ``capture``, at each corner).
* Layer density of the final GDS measured (integration notes, section 10).
* Bad inputs: the floorplan, scan group, clock-tree (fixed script), density
  and every view check rejected theirs. The clock-tree case had failed to
  reject with the script of commit 1cd9f26, for the reason above.

What failed or went unchecked
=============================

* ``drc`` had not ended when the record was first written; its later run
  passed every item of its own (above).
* The post-route repair stage was tested on a small design only, so the
  hold misses of every mode, the clock chains and the electrical misses
  were not repaired after routing.
* The RTL of this run has the pass-one deadlock of review finding C-04,
  fixed after it; that fix is not laid out.
