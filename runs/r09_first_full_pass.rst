.. ==========================================================================
.. r09_first_full_pass.rst  First full pass to GDS and sign-off
.. ==========================================================================

=================================
r09: first full pass to sign-off
=================================

The flow ran from synthesis to GDS on a new machine with an empty build
folder, at eight threads, from the committed files: commit 94829d1 up to
global routing and commit 8195870 (which only adds the detailed-routing stop
of ``flow/backend.mk``) from detailed routing on. No file that the flow reads
differed from those commits. ``signoff run signoff/limestone.toml --record``
then judged the result, and the shift workload's static IR ran as the
``limestone-shift`` variant of the same configuration. The first sign-off
run did not end before its record was first landed, and a second whole run
on the same layout reached its verdict later (section Whole run). The project's own
checks ran on the final database (``make final_checks``).

.. image:: r09_routed.png

*Routed layout of run r09, from* ``make -f flow/Makefile image`` *on
6_final.odb, reduced with* ``convert -resize 900x -colors 64``.

Stages
======

===================== ========= ================================================
Stage                 Time      Result
===================== ========= ================================================
Synthesis             2 min 36  flat, ABC_AREA, ABC buffers removed
Floorplan and grid    2 min 03  core 2,608.80 x 1,863.54 um, 14 macros
Placement             16 min    scan flops swapped, chains stitched by location
Clock tree and repair 7 min 49  78,059 cells before the tree, 81,353 after it,
                                81,793 after repair
Global route          19 min 31 zero overflow, 23.70% usage, 7,324,905 um
Detailed route        1 h 40    54 violations left after iteration 6
Fill, GDS, report     8 min     6_final.odb, 6_final.gds
===================== ========= ================================================

Clock tree
----------

After the tree and its repair, setup WNS was +0.060 ns and hold WNS -0.059 ns
at the slow corner, +2.007 ns and -0.026 ns at the fast corner, with 390 hold
buffers. The ``clk_cfg`` registers sat at 4.070 ns mean insertion against
3.952 ns for the ``clk`` registers. The scan clock chains brought the
multiplexers' scan inputs from 1.09 to 1.35 ns up to 1.82 to 2.02 ns, against
the latest arrival of 1.83 ns. Each SRAM's clock buffer was fed from a tree
net whose arrival lay 0.38 to 1.02 ns ahead of the macro's registers by the
placement estimate.

Global route
------------

No layer overflowed (Metal2 33.8%, Metal3 44.4%, Metal4 8.7%, Metal5 16.1%).
Repair at global routing fixed 550 setup endpoints to a WNS of +0.052 ns and
added 112 hold buffers. Antenna repair added 446 diodes and 192 jumpers and
left no violation by the global-route estimate.

Detailed route
--------------

The router went from 36,149 violations after iteration 0 to 12,430, 10,777,
527, 199, 97 and 54. In a first attempt of the run, stopped by hand, the
iterations after iteration 5 took 17 minutes each on one worker and went from
54 to 53 violations, so the committed flow stops after iteration 6. The 54 left are Metal2 spacing (40) and shorts (11)
and Metal4 shorts (3). They sit in two clusters: the die table's lane clock
gates and 16x clock buffers near (1,605 to 1,616, 420 to 475) um, and a
cluster near (1,843 to 1,865, 392 to 407) um.

The flow's own final report read setup WNS -2.35 ns and TNS -99.11 ns at the
slow corner. The worst path runs from ``u_output_row.g_macro[0]`` to
``u_output_row.g_macro[1]``. Its net ``_046630_`` was routed 1,362 um long
between pins 287 um apart, and its neighbour ``net35189`` 1,062 um for a
440 um span: the detailed router detoured nets east of the output-row macros,
where global routing had found room.

Sign-off
========

The checks as the run printed them, in the order in which they ended. The
run was still in its ``drc`` check when this record was landed, with one of
the kit's deck parts single-threaded for over 70 minutes and every other
part done, so ``drc``, ``levels``, ``goals``, ``faults`` and ``record`` have
no result and no verdict or ``runs/signoff.csv`` was written. The two
reruns at the end used the configuration as committed now, on the same
layout (``--only structure,crossings``).

================= ============ ============
Check             Result       Items passed
================= ============ ============
frozen            N/A          --
lock              PASS         2 of 2
rebuilt           N/A          --
design            PASS         14 of 14
placement         PASS         3 of 3
bench             PASS         13 of 13
size              PASS         2 of 2
structure         FAIL         5 of 7
antenna           FAIL         0 of 1
grid              PASS         7 of 7
crossings         FAIL         3 of 6
equiv             PASS         6 of 6
macros            PASS         11 of 11
coverage          PASS         3 of 3
mutants           PASS         2 of 2
parasitics        PASS         3 of 3
electrical        FAIL         9 of 28
slack             FAIL         35 of 45
corners           PASS         15 of 15
gatesim           FAIL         17 of 18
exceptions        PASS         3 of 3
constrained       PASS         26 of 26
clocks            FAIL         33 of 36
sdc               PASS         30 of 30
power             PASS         4 of 4
ir                PASS         2 of 2
routing           FAIL         4 of 8
lvs               FAIL         10 of 11
rtl               FAIL         4 of 6
structure (rerun) PASS         7 of 7
crossings (rerun) PASS         5 of 5
drc               not finished --
levels            not finished --
goals             not finished --
faults            not finished --
record            not finished --
================= ============ ============

The structure and crossings failures came from the configuration: ten
AXI4-Lite inputs that the register file does not read, two response bits that
are constant by design, and the two sets of related clocks (``clk`` with
``clk_cfg``, and the four scan clocks) not declared. The configuration now
lists them, and ``signoff run --only structure,crossings`` on the same
layout passed both (7 of 7 and 5 of 5 items).

The shift workload's IR variant (``-D ir=shift``) could not measure at
first: the ``scan`` run failed on the final netlist (``read data without a
read`` at 4,353 ns, and in the plain gate-level run ``pixel beat outside a
frame`` at 4,112 ns). The first difference between the gate-level and the
RTL run lies at the first shift edge, not after capture: the shift loads
``u_sequencer.run`` and ``u_output_row.out_count[2]`` from ``scan_in``, and
the engine then puts out a pixel beat while the functional clock still runs.
The testbench checked the pixel stream and the AXI4-Lite responses in that
state, which the specification leaves undefined until a reset. It now holds
those checks off from each rise of ``test_mode`` until both resets have been
held (verification document, section 1), and the ``scan`` run then passed on
this final netlist from all four starts. The variant then measured
(``--only power,ir -D ir=shift ...``): 52.34 mW, static drop 0.233% on VSS
(2.80 mV) and 0.215% on VDD (2.58 mV), against 1.6%.

The ``rtl`` proof could not pair 414 RTL registers with the netlist: flat
synthesis had merged the BIST launch registers that the RTL keeps at each
macro into one set a memory (the netlist holds one ``launch_bist_addr`` for
the eight line-buffer macros, one for the four cache macros and one for the
two output-row macros). One register set then drives its BIST bus to every
macro of its memory. That is behind the worst setup path (from output-row
macro 0's ``launch_bist_expect`` to macro 1's ``fail_flag``) and the slew
misses at the line-buffer data inputs.

Own checks
==========

============================= ======= ==============================================
Check (``make final_checks``) Result  Figure
============================= ======= ==============================================
Placed checks                 pass    222 endpoints constrained, every query
                                      matched, 491,786 supply pins on VDD or VSS
Floorplan                     fail    utilization 56.1% against 53% (+2 points);
                                      outline, macros, halos, pins, taps and
                                      layers pass
Scan groups and chains        pass    groups 25.3, 27.3, 25.5 and 21.9% of 9,733;
                                      chains 532 to 665, equal within each group
Scan shift simulation         pass    all 16 chains on the final netlist
Clock tree, slow, ``func``    fail    group skews 0.717, 0.455, 0.988, 0.716 ns
                                      (limit 0.752); clk_cfg +0.357 ns after clk
                                      in group 3 and +0.444 ns over the block
                                      (limit 0.150); 8 of 14 SRAM leads outside
                                      0.3 to 0.8 ns (-0.218 to +0.809 ns); hold
                                      buffers 0.75%
Clock tree, slow, ``shift``   fail    stagger 1.140, 2.648 and 0.673 ns from
                                      group to group (limit 1.25); scan clock
                                      arrivals at the multiplexers spread
                                      0.376 ns (limit 0.150)
Clock tree, fast              fail    the same items at half the limits, and
                                      the SRAM in pattern cache 1; the shift
                                      stagger passes (1.960, 2.532, 1.683 ns)
Layer density                 ran     table below
Bad inputs                    pass    floorplan, placed, scan, clock-tree and
                                      density cases each rejected
============================= ======= ==============================================

The earlier scan group check compared each scan enable pin with the port's
own net, and so failed on the final database, where timing repair had
buffered the scan enable tree. It now follows buffers and delay cells back
from each pin, and the result above is from that version.

Layer density
-------------

``scripts/layer_density.py`` on 6_final.gds, windows of 800 um at 400 um
steps; the rule columns are the kit's, read at run time.

========= ======== =========== =========== ================ ===========
Layer     Die (%)  Window min  Window max  Windows under    Rule min
                   (%)         (%)         the rule min     (window)
========= ======== =========== =========== ================ ===========
Activ     32.2     29.5        36.7        0                25.0
GatPoly   21.2     17.0        27.4        --               --
Metal1    25.7     21.1        29.7        5                25.0
Metal2    16.8     7.1         23.3        24               25.0
Metal3    22.0     10.1        31.1        17               25.0
Metal4    15.0     1.5         24.5        24               25.0
Metal5    10.4     4.4         17.8        24               25.0
TopMetal1 10.2     10.1        10.8        --               --
TopMetal2 14.9     13.9        16.1        --               --
========= ======== =========== =========== ================ ===========

The block carries no fill, so Metal1 to Metal5 and both top metals lie under
the kit's minimum densities (die minimum 35% on Metal1 to Metal5 and 25% on
the top metals). Fill is added at chip level (integration notes, section 6).

Next steps
==========

* A scripted ECO stage on the routed database: repair the slew, capacitance
  and setup misses on the detoured nets, repair hold in ``capture`` and
  ``shift`` as well as ``func``, and re-route the two violation clusters.
* Spread the die table's lane clock gates and their buffers, where the
  router could not finish.
* Keep the per-macro BIST launch registers apart in synthesis, for example
  by keeping the SRAM wrapper's hierarchy.
* Find why the ``scan`` run fails at the gate level after capture.
* Take the derived outline (specification, section 12) for the next layout.

Whole run
=========

A second ``signoff run signoff/limestone.toml --record -j 6`` on the same
layout, with the configuration of commit c8bcd5d, ran to its verdict in
1 h 54 min: ``SIGNOFF FAIL``. Every check ended with the results of the
table above, structure and crossings passing. ``drc`` failed on a rule that
no pending row covered: 17 Metal2 spaces under 0.21 um (M2.b) at the die
table's clock-gate cluster near (1,605 to 1,613, 462 to 463) um, where the
router had left its violations. ``goals`` passed, ``levels``, ``faults`` and
``record`` had nothing to judge, and the run wrote its 18 figures to
``runs/signoff.csv``. The part of the kit's deck that had not ended in the
first run took 91 minutes on one thread.

========================= ==================================================
Figure                    Value
========================= ==================================================
Verdict                   SIGNOFF FAIL (drc); open: gatesim, rtl, routing,
                          antenna, lvs, slack, clocks, electrical
Checks passed             20
Setup, ``func``, slow     -3.305 ns
Hold, worst mode          -0.855 ns (capture)
Functional power          167.94 mW
Shift workload power      52.34 mW
Static drop, functional   0.72% (8.66 mV)
Static drop, shift        0.233% (2.80 mV)
========================= ==================================================

