.. ==========================================================================
.. r12_fourth_full_pass.rst  Fourth full pass, on the frozen RTL
.. ==========================================================================

=====================================
r12: fourth full pass to sign-off
=====================================

Run r12 took the RTL of commit 41aeee1 (the pass-one deadlock fix of review
finding C-04, the RTL on ``main``) from synthesis to GDS at twelve threads,
in a fresh clone of the repository with an empty build folder, by
``make signoff``. The flow's global-route stage stopped three times on its
own hook (below), each time fixed in the flow and the stage run again in
the same folder; every stage before it ran once, from inputs whose content
the fixes did not change. The flow as run is that of commit 9e539bb.

.. image:: r12_routed.png

*Routed layout of run r12, from* ``make -f flow/Makefile image`` *on
6_final.odb, reduced with* ``convert -resize 900x -colors 64``.

Changes against r11
===================

================================ ==========================================
Change                           Cause
================================ ==========================================
RTL of commit 41aeee1            review findings C-04 (a legal table
                                 stopped the engine) and C-05 (48 cycles
                                 over a row); 40 more flip-flops, scan
                                 groups balanced again
Antenna repair first in the      the stage stopped with EST-0104 after the
global-route hook, chain trim    chain trim (see below)
last; SRAM feeds not picked
again there
================================ ==========================================

Stages
======

===================== ========= ================================================
Stage                 Time      Result
===================== ========= ================================================
Synthesis             2 min 12  10,176 flip-flops kept
Floorplan and grid    2 min 09  dead-logic elimination removes 850 cells, 106
                                of them flip-flops (10,070 left)
Placement             20 min 31 scan groups 2,520, 2,517, 2,517 and 2,516
                                flops (25.0% each), chains 629 or 630, one
                                lockup latch; 79,454 cells before the tree
Clock tree and repair 14 min 38 83,027 cells after the tree, 84,295 after
                                repair
Global route          26 min 20 zero overflow (fourth attempt)
Detailed route        50 min 46 0 violations after iteration 5 (35 min), then
                                one antenna round with 91 diodes, routed
                                again to 0
Fill, GDS, report     9 min 16  85,592 cells, 54.2% utilization, 6_final.gds
===================== ========= ================================================

Clock tree
----------

The tree hook's repair, by the placement estimate at the slow corner:

========= ======== ======== =====================================
Mode      Setup    Hold     Repair
========= ======== ======== =====================================
shift     +4.544   -0.341   hold to +0.037 ns (206 buffers)
capture   +14.344  -0.988   hold to +0.029 ns (629 buffers)
func      -0.558   -0.090   setup to +0.091 ns, hold to +0.030 ns
========= ======== ======== =====================================

The ``clk_cfg`` functional chain took 19 buffers and brought its registers
to 3.745 ns against 3.712 ns for the ``clk`` registers; the scan chains
took 0 to 19 buffers and left the subtrees 0.022 ns apart. At the fast
corner setup stood at +2.065 ns and hold at +0.030 ns.

Global route
------------

The stage stopped three times in the flow's hook, each time at the first
incremental edit after the scan and ``clk_cfg`` chains had been trimmed on
the global routes:

.. code-block:: text

   chains: scan subtrees spread 0.070 ns
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

======== ====================================== ==============================
Attempt  Edit after the trim                    Change
======== ====================================== ==============================
1        SRAM clock feeds picked again; five    feed re-pick taken out of the
         feeds moved, and the refresh after     hook (in run r11 no feed
         them stopped                           moved, so it never ran)
2        buffer on every input port that        port-buffer step taken out of
         reached logic unbuffered (17 ports),   the flow
         stopped at its start
3        antenna repair, stopped at its start   antenna repair moved ahead of
                                                the trim
4        none                                   ran clean
======== ====================================== ==============================

The stock steps of the stage ran alike each time: zero overflow (Metal2 to
Metal5), repair_design put 391 buffers on 287 nets (194 slew and 112
capacitance violators with the 20% margins), setup repair left +0.016 ns
with two endpoints under the 0.1 ns margin, and hold repair added 406
buffers. In the fourth attempt the hook's antenna repair added 172 jumpers
and 283 diodes, and the trim took 8, 9, 8 and 1 buffers on the scan chains
of groups 0 to 3, for a spread of 0.071 ns on the global routes. The
cause of EST-0104 after the trim was not found; the trim itself ran
through the same begin and refresh steps each time.

Detailed route
--------------

The router went from 34,096 violations after iteration 0 to 11,244,
10,205, 262, 4 and 0 after iteration 5, in 35 minutes at twelve threads.
The antenna check then found 31 nets over the ratio, the repair added 91
diodes, and the router took the touched nets from 817 violations back to 0.

Sign-off
========

``make signoff`` went on after the flow to the four-state reset check, the
views and the own checks, and then started its whole sign-off run, which
was stopped for time before any check ended. Sign-off judged the layout in
parts that ran side by side from the same clone (commit 9e539bb), each with
an ``--out`` of its own: ``--only drc``, ``--only lvs``, ``--only gatesim``,
``--only size,equiv,rtl,structure,crossings,frozen``, every other check of
the configuration with ``--record``, and the shift workload's
``--only power,ir`` variant. No whole run, and so no verdict, exists for
r12.

================= ============ ============ ====================================
Check             Result       Items passed Figure
================= ============ ============ ====================================
lock              PASS         2 of 2
design            PASS         14 of 14
bench             PASS         13 of 13     row_overhead_cycles 0
coverage          PASS         3 of 3       lines 99.2%, branches 98.5%
mutants           PASS         2 of 2       90% and 90%
gatesim           PASS         18 of 18     every run on both netlists
size              PASS         2 of 2       68,842 cells without buffers
                                            and ties
structure         PASS         7 of 7
equiv             PASS         6 of 6
rtl               PASS         6 of 6
crossings         PASS         5 of 5
placement         PASS         3 of 3
macros            PASS         11 of 11
grid              PASS         7 of 7
routing           PASS         6 of 6       0 router violations, 5,729,122 um
antenna           PASS         1 of 1       no net over the ratio
power             PASS         4 of 4       173.7 mW on the functional frame
ir                PASS         2 of 2       0.763% (9.16 mV)
lvs               PASS         11 of 11     no open, no short
drc               PASS         3 of 3       862 rules, no marker
corners           PASS         15 of 15
parasitics        PASS         3 of 3
slack             open         35 of 45     setup -2.453 ns; hold see below
clocks            FAIL         33 of 36     clock slew 658 ps at typical
electrical        open         9 of 28      150 slew and 52 capacitance pins
sdc               PASS         30 of 30
constrained       PASS         26 of 26
exceptions        PASS         3 of 3
goals             PASS         2 of 2
levels, faults,   N/A          --
rebuilt, frozen
record            N/A          --           figures written
================= ============ ============ ====================================

The shift workload's IR variant measured 53.59 mW and a static drop of
0.240% (2.88 mV) against 1.6%.

Timing against run r11, at the slow corner unless named:

======================= =========================== ===========================
Item                    r11                         r12
======================= =========================== ===========================
Setup, ``func``         -0.787 ns, 25 endpoints,    -2.453 ns, 115 endpoints,
                        -6.37 ns                    -27.07 ns
Hold, ``func``          -0.033 ns (fast -0.060 ns,  -0.012 ns (fast -0.071 ns,
                        21 endpoints)               19 endpoints)
Hold, ``shift``         +0.087 ns (fast -0.013 ns)  -0.096 ns (fast -0.085 ns,
                                                    1 to 6 endpoints)
Hold, ``capture``       -0.129 ns, 10 endpoints     -0.278 ns, 48 endpoints
                        (fast -0.260 ns, 92)        (fast -0.252 ns, 302)
Slew pins over          115                         150
Capacitance pins over   67                          52
Clock slew, typical     124 ps                      658 ps (11 pins)
Ports without a buffer  19                          22
Router violations       0                           0
======================= =========================== ===========================

The worst setup path is the BIST compare of pattern-cache macro 0, from
``launch_bist_expect`` to ``fail``: the launch register drives a size-1
placement buffer (1.11 ns), and an ``o21ai_1`` and a ``nand4_1`` of the
compare tree take 2.01 and 2.68 ns on long nets. The repair on the global
routes had left the design at +0.016 ns with two endpoints under the
0.1 ns margin, so the routed nets of this tree came out far longer than
their estimates. Hold in ``func`` misses at SRAM data inputs, in ``shift``
at ``scan_in[13]``, and in ``capture`` between groups whose scan subtrees
spread 0.80 ns after routing. The clock slew at the typical corner sits on
the clock pins of eleven read-data registers of pattern-cache macro 1,
which are also group 0's latest registers. They hang on a branch net of
group 0's tree (``clknet_4_3_0_clk_g0_regs``: a 16x buffer with eight loads
spread over 274 x 193 um beside pattern-cache macro 3), not on a leaf; the
routed length of that net was not read.

Own checks on the final database
================================

``make signoff`` ran ``final_checks`` on the final database:

* Floorplan check: 0 failures, utilization 54.2% (limit 53.0% +2 points).
* Scan groups: ``SCAN GROUPS PASS``, 2,520, 2,517, 2,517 and 2,516 flops,
  chains of 629 or 630, one lockup latch (chain 13).
* Scan shift simulation through all 16 chains of the final netlist:
  ``SCAN SHIFT PASS``.
* Clock trees (extracted parasitics of the views), slow corner: group skews
  0.843 (fail), 0.437, 0.573 and 0.300 ns and 0.556 ns on the ``clk_cfg``
  subtree, against 0.752; ``clk_cfg`` registers 0.419 ns after ``clk`` in
  group 3 (limit 0.150); ten SRAM clocks lead by 0.03 to 0.30 ns, under the
  0.3 to 0.8 ns window; the scan subtrees spread 0.802 ns in ``shift``
  (limit 0.150), where the global-route trim had left 0.071 ns; the shift
  stagger from group 0 to 1 is 1.066 ns from latest to earliest (limit
  1.25). Fast corner: group 0 skew 0.416 ns (limit 0.376), ``clk_cfg``
  +0.142 ns (limit 0.075), scan spread 0.270 ns (limit 0.075). Hold
  buffers 1.73% of the cell area.
* Views from the final database, read back in a small top against the flat
  block: all nine models pass (926 checks in ``func``, 994 in ``shift`` and
  ``capture``, at each corner).
* Layer density of the final GDS (integration notes, section 10).
* Bad inputs: every case of the floorplan, placed, scan group, clock-tree,
  density and view checks was rejected.

Post-route repair stage on r12
==============================

The second version of the post-route repair stage (``make eco``, flow
commit dd5a97c; see ``r11_eco_trial.rst``) ran on the routed database of
r12 at four threads, beside the sign-off parts, into the flow variant
``eco``. Its own extraction of the received database read setup
-2.458 ns (TNS -31.45 ns) in ``func`` at the slow corner, against
sign-off's -2.453 ns, and capture hold -0.292 ns.

========== ============================== ======================================
Round      Before, after (ns)             Repair
========== ============================== ======================================
func       setup -2.458, +0.079;          101 slew, 15 fanout and 109
           hold -0.113, +0.030            capacitance violators found, 52
                                          buffers on 209 nets; 66 hold buffers
shift      hold -0.178, +0.030            8 hold buffers
capture    hold -0.793, +0.030            397 hold buffers
func       setup -2.025 (TNS -375.1),     setup repair stopped with
           -1.506 (TNS -119.1)            ``RSZ-0062``, 349 endpoints left
========== ============================== ======================================

The capture round read hold at -0.793 ns where the received extraction
read -0.292 ns: the loader estimates from the placement every net that an
earlier round changed or whose cells moved (431 nets here), clock nets of
moved registers among them, and those estimates moved the scan subtrees
apart. Its 397 hold buffers sit on functional paths and are timed there
only against capture's 40 ns period, so the last functional round found
setup at -2.025 ns and could not bring it back. The stage's next version
must keep the extracted parasitics of clock nets, and guard functional
setup while it repairs capture hold. Hold buffers rose from 1.73% to 2.30%
of the cell area.

The route step removed the wires of 2,389 changed nets (1,263 cells new,
moved or resized) and routed them from 6,237 violations after the first
iteration to 0, then took two antenna rounds (40 and 5 nets). It had not
ended when this record was written, so the variant's final database was
neither measured by the stage nor judged by sign-off, and the sign-off
figures of r12 above are those of the flow's own database.
