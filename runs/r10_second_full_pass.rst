.. ==========================================================================
.. r10_second_full_pass.rst  Second full pass on the derived outline
.. ==========================================================================

===================================
r10: second full pass to sign-off
===================================

Run r10 took the committed flow of commit c2d572c from synthesis to GDS at
eight threads, on the same RTL (commit 135464b) as run r09. It answers the
causes that the first pass found: merged registers, detoured nets from closed
macro channels, a clustered die-table clock tree and a test-mode clock skew
that cost capture hold. ``signoff run signoff/limestone.toml --record`` then
judged the layout, with the shift workload's static IR as the
``limestone-shift`` variant, and ``make final_checks`` ran the own checks on
the final database.

.. image:: r10_routed.png

*Routed layout of run r10, from* ``make -f flow/Makefile image`` *on
6_final.odb, reduced with* ``convert -resize 900x -colors 64``.

Changes against r09
===================

The changes below were made together, each for a cause read in the reports
of run r09.

============================== ============================================
Change                         Cause in run r09
============================== ============================================
Every register cell kept       One BIST launch set a memory drove eight
through synthesis, no state    macros across the die (worst setup path,
machine recoding, case tables  line-buffer slew), and the ``rtl`` proof had
as logic                       414 RTL registers without a partner
Core of 5,591 sites by 507     Routed cells filled 56.1% of the old core
rows (plan, section 12)
Output row pair 60 um off the  103 nets left the closed output-row channel
east edge, crossbar gap 104 to round the pair's west end, and 95 ran round
144 um                         the line-buffer channels, each over 300 um
                               longer than twice its bounding box
Two free sites beside each 16x Twenty 16x buffers of the die table's lane
clock buffer and clock gate    clock gates stood in 30 x 75 um, where the
from the tree on               router left most of its 54 violations
Scan clock chains matched at   The clk_cfg subtree ran 1.5 ns early in test
each subtree's registers       mode, and capture missed hold by 0.855 ns
============================== ============================================

Stages
======

===================== ========= ================================================
Stage                 Time      Result
===================== ========= ================================================
Synthesis             2 min 35  10,318 flip-flops (9,733 in r09), every
                                ``launch_bist_*`` register at its macro
Floorplan and grid    2 min 13  core 2,683.68 x 1,916.46 um, 14 macros
Placement             22 min    10,014 scan flops in four groups, 16 chains
Clock tree and repair 12 min 11 79,076 cells before the tree, 82,562 after it,
                                83,318 after repair, 558 hold buffers
Global route          24 min 16 zero overflow, 22.0% usage, 7,349,457 um
Detailed route        1 h 25    47 violations left after iteration 6
Fill, GDS, report     8 min 20  6_final.odb, 6_final.gds
===================== ========= ================================================

Clock tree and global route
---------------------------

After the tree and its repair, setup WNS was -0.001 ns and hold WNS
+0.048 ns at the slow corner (+2.090 ns and +0.022 ns at the fast corner),
with 558 hold buffers. The scan clock chains brought every subtree's
registers to 5.47 to 5.51 ns after its port by the placement estimate (11,
7, 20 and 23 buffers on groups 1, 2, 3 and the ``clk_cfg`` subtree of group
3). Global routing had no overflow (Metal2 33.6%, Metal3 41.2%, Metal4 8.7%,
Metal5 13.3%). Its repair left five endpoints at -0.526 ns, behind
output-row macro 1's read data, and added 522 hold buffers. Antenna repair
added 16 diodes and 195 jumpers.

Detailed route
--------------

The router went from 35,451 violations after iteration 0 to 12,899, 11,547,
607, 221, 83 and 47, in 1 h 25 min against 1 h 40 min in run r09. All 47
lie on or beside the root nets of die-table lane clocks (``clknet_0_`` of
lanes 145 to 224), which the tree builder routes with a non-default rule.
The 16x buffers no longer stand in one cluster, but the lane clock roots of
the die table still meet in the south band.

Nets routed over 300 um longer than twice their bounding box fell from 199
to 116, and those over 500 um longer from 114 to 46. By region (over
300 um):

====================== ====== ======
Region                 r09    r10
====================== ====== ======
Output row channel     103    28
Line-buffer pairs      95     58
Pattern cache          1      30
====================== ====== ======

The pattern cache now has detours of its own: its tier moved 53 um north
with the taller core, away from the centre band.

Sign-off
========

``signoff run signoff/limestone.toml --record -j 9`` ran on the final
layout. The table lists the checks as they ended. The configuration is that
of commit c2d572c, and the pending list was that of run r09, so the items
that r10 no longer fails show as failures of the pending list itself
(``gatesim``, ``rtl``, and both checks of the shift variant): each of their
own items passed.

================= ============ ============ ====================================
Check             Result       Items passed Figure
================= ============ ============ ====================================
lock              PASS         2 of 2
design            PASS         14 of 14
size              PASS         2 of 2
structure         PASS         7 of 7
bench             PASS         13 of 13
crossings         PASS         5 of 5
equiv             PASS         6 of 6
placement         PASS         3 of 3
grid              PASS         7 of 7
coverage          PASS         3 of 3       lines 98.9%, branches 98.2%
antenna           open         0 of 1       37 nets, worst ratio 582.40
parasitics        PASS         3 of 3
electrical        open         9 of 28      345 slew and 89 capacitance pins
slack             open         35 of 45     setup -1.119 ns; hold see below
corners           PASS         15 of 15
macros            PASS         11 of 11
exceptions        PASS         3 of 3
constrained       PASS         26 of 26
clocks            open         33 of 36     slew 527 ps at typical, 10 pins
sdc               PASS         30 of 30
power             PASS         4 of 4
lvs               open         10 of 11     5 shorts from the router
gatesim           row only     18 of 19     all 19 runs pass on both netlists
routing           open         4 of 9       47 router violations, 6 shorts
rtl               row only     6 of 7       proof complete, no unpaired
                                            register
ir                PASS         2 of 2       0.77% on VDD (9.20 mV)
mutants           PASS         2 of 2       27 of 30, 16 of 20
drc               FAIL         3 of 6       4 M2.b and 1 M3.b at the router's
                                            leftovers; 64 off-grid TopMetal2
                                            tap edges
levels            N/A          --
goals             PASS         1 of 1
faults            N/A          --
record            N/A          --           18 figures written
================= ============ ============ ====================================

Timing against run r09, at the slow corner unless named:

======================= ===================== ===========================
Item                    r09                   r10
======================= ===================== ===========================
Setup, ``func``         -3.305 ns, 392        -1.119 ns, 121 endpoints,
                        endpoints, -255.9 ns  -24.2 ns
Hold, ``func``          -0.337 ns (fast       -0.103 ns (fast -0.155 ns,
                        -0.194 ns)            62 endpoints)
Hold, ``shift``         -0.203 ns, 7          -0.473 ns, 14 endpoints
                        endpoints
Hold, ``capture``       -0.855 ns, 394        -2.157 ns, 102 endpoints
                        endpoints             (fast: 392 endpoints)
Slew pins over          618                   345
Capacitance pins over   136                   89
======================= ===================== ===========================

Setup improved with the registers kept at their macros and the shorter
detours. The worst path left runs from pattern-cache macro 0's read data to
its BIST fail flag through size-1 placement buffers driving 530 fF, a load
that global routing underestimated. Capture hold got worse: the scan clock
chains met their target at the placement estimate, but each chain of 7 to
23 buffers was put at its multiplexer and spread by legalization, and the
subtrees' insertions at the registers spread 1.589 ns after routing (own
clock-tree check). The reset inputs miss hold in both test modes, since
their tester budget counts from the mean register arrival while the
synchronizers sit on the early side of their tree.

The run ended in 1 h 56 min with ``SIGNOFF FAIL``: ``drc`` failed, and
``gatesim`` and ``rtl`` failed only on the pending list's rows. The
functional workload drew 172.0 mW (167.9 mW in r09). The kit's deck found
two kinds of violation. Four Metal2 and one Metal3 spacing violations lie at
the router's leftovers. The 64 off-grid markers are the edges of the
TopMetal2 supply taps: the tap script put their centres at tenths of the
core width, which on this core (2,683.68 um) fall between points of the
5 nm grid. The script now cuts the centres to 10 nm (commit def9981, after
this run). The part of the deck that ran longest took 95 minutes on one
thread. ``runs/signoff.csv`` holds this run's 18 figures, in place of
those of run r09.

The shift workload's IR variant measured 53.57 mW and a static drop of
0.228% on VDD (2.73 mV) and 0.243% on VSS (2.92 mV), against 1.6%.

A repair of the routed database was tried on run r09 (repair by extracted
parasitics in each mode, then routing of the changed nets). The router
stopped on wires it had written into port and macro pins (DRT-1010,
non-orthogonal wire) and, with those nets routed again from full global
routing, reported 218,441 violations at 30% of its first iteration. That
was not converging, so it was stopped, and no repair stage is part of the
flow: the misses above stand as listed.

Own checks
==========

============================= ======= ==============================================
Check (``make final_checks``) Result  Figure
============================= ======= ==============================================
Placed checks                 pass    every endpoint constrained, every query
                                      matched, supply pins on their rails
Floorplan                     pass    utilization 53.8% against 53% (+2 points);
                                      outline, macros, halos, pins, taps and
                                      layers pass
Scan groups and chains        pass    groups 25.1, 27.1, 25.5 and 22.3% of 10,014;
                                      chains 558 to 679, equal within each group
Scan shift simulation         pass    all 16 chains on the final netlist
Clock tree, slow              fail    group skews 1.015, 0.360, 0.583, 0.684 ns
                                      (limit 0.752); clk_cfg +0.466 ns after
                                      clk in group 3 (limit 0.150); 5 of 14 SRAM
                                      leads outside 0.3 to 0.8 ns; shift stagger
                                      2.084, 2.323 and 2.519 ns (limit 1.25);
                                      scan subtrees spread 1.589 ns (limit
                                      0.150); hold buffers 1.35%
Clock tree, fast              fail    group 0 skew 0.447 ns (limit 0.376);
                                      clk_cfg +0.176 ns (limit 0.075); 5 of 14
                                      SRAM leads outside 0.15 to 0.40 ns; scan
                                      subtrees spread 0.590 ns (limit 0.075)
Layer density                 pass    every layer measured; Metal2 to Metal5
                                      below the deck's window minimum in 17 to
                                      24 of 24 windows before chip-level fill
Bad inputs                    pass    every case rejected
============================= ======= ==============================================

The layer density script first stopped on this outline: its corner cell of
85.6 x 53.3 um took a single tile, which the tiling processor runs untiled.
Every cell now takes at least two tiles each way, and the script measured.
The bad-chains case of the scan group check named two registers as r09's
synthesis had named them (``east_stage``, and ``state`` without its enable),
so the check found them missing rather than misplaced. The case now names
the kept registers, and the check rejects it for the crossing chain. Both
fixes are in commit e8b3a22, which the density and case lines above ran.
