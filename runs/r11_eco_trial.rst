.. ==========================================================================
.. r11_eco_trial.rst  Post-route repair stage tried on run r11
.. ==========================================================================

=============================================
r11-eco: post-route repair stage on run r11
=============================================

The post-route repair stage (``make eco``, flow/eco.tcl) had run only on a
small test design. This trial ran it on the routed database of run r11, from
a work tree of commit 1cd9f26 with ``build/flow`` linked to the run's folder
and the stage's script as committed later (see the fixes below), at four
threads beside the layout of run r12. The first version was stopped in its
third round, and the second version (the rounds of commit dd5a97c) stopped at the
legality check after its first antenna round. Neither produced a final
database, and no sign-off check judged either.

Attempts
========

================ ================================== ==========================
Attempt          Stop                               Change for the next
================ ================================== ==========================
1 (23 min)       legalization check after the first padding left out of the
                 round: ``DPL-0011 Padding check    legality check after an ECO
                 failed (3)`` on three locked clock legalization (padding is a
                 cells, then ``DPL-0033``           routing aid of the first
                                                    legalization)
2 (19 min)       incremental global route after the congestion allowed in the
                 first round's legalization:        round's incremental pass,
                 ``GRT-0116 Global routing finished whose routes are set aside
                 with congestion``, after a full    with the round
                 route of the round with no
                 overflow
3 (1 h 47 min)   stopped in the third round         second version: extracted
                 (``capture``), which was not       parasitics kept, wires
                 converging                         kept (see below)
4 (1 h 11 min,   legality check after the first     the same legality check
second version)  antenna round: ``DPL-0011 Padding  after the antenna diodes
                 check failed (4)``, then           and the fill
                 ``DPL-0033``
================ ================================== ==========================

Figures of the first version
============================

The stage's own extraction of the received database agreed with sign-off's
figures of run r11 within 20 ps:

======== ====== ======================= ===================== =============
Mode     Corner Setup WNS (ns)          Hold (ns)             Slew / cap
                                                              pins over
======== ====== ======================= ===================== =============
func     slow   -0.778 (sign-off        -0.019                122 / 64
                -0.787)
func     fast   +2.332                  -0.106                3 / 23
shift    slow   +2.745                  +0.030                122 / 63
shift    fast   +9.141                  -0.057                3 / 23
capture  slow   +12.545                 -0.146                122 / 63
capture  fast   +18.171                 -0.241 (sign-off      3 / 23
                                        -0.260)
======== ====== ======================= ===================== =============

Each round sets the signal wires aside and routes globally from scratch
(zero overflow each time, 7.39 million um against 5.77 million um of routed
wire), and repairs on those global routes:

* ``func``: 28 slew and 48 capacitance violators found (the extraction
  counts 122 and 64), 60 buffers on 83 nets; setup from -0.778 to
  +0.070 ns; hold repair left -0.120 ns at a pattern-cache BIST address
  pin (``RSZ-0064``), 446 s. Hold buffers 1.75% of the cell area.
* ``shift``: hold from -0.057 to +0.031 ns on 12 endpoints in 18 s.
* ``capture``: on the fresh global routes hold read -0.959 ns on 1,093
  endpoints, where the extraction had read -0.241 ns on 92. Repair added
  about one buffer an iteration and stood at -0.534 ns after 160
  iterations and about an hour, and the trial was stopped there.

Cause
=====

The rounds time the routed clock trees on global-route estimates of the
whole design instead of on the extraction. Those estimates read fewer
electrical violators than the extraction, and in ``capture`` they move the
scan subtrees so far apart that hold looks four times worse than it is. The
wires were set aside because the resizer stopped with ``RSZ-0074`` on the
router's guides (small test design).

Second version
==============

Each round of the second version keeps the extracted parasitics of every
net that the repair does not touch, and the wires on their nets; the
resizer estimates the nets that it splits or creates from the placement.
The rounds, each timed by the stage on its own loader:

========== ========================== ========================================
Round      Before, after (ns)         Repair
========== ========================== ========================================
func       setup -0.778, +0.101;      79 slew, 14 fanout and 122 capacitance
           hold -0.106, +0.032        violators found, 64 buffers on 197
                                      nets, 27 resized; 53 hold buffers
shift      hold -0.057, +0.064        6 hold buffers
capture    hold -0.371, +0.034        236 hold buffers
func       setup -0.001, +0.102;      setup only
           hold +0.032
========== ========================== ========================================

The rounds took 25 to 38 seconds of repair each. From the second round on,
repair_design found 40 slew and 93 capacitance violators with its 20%
margins and changed none of them; which nets those are was not read. Hold
buffers rose from 1.51% to 1.85% of the cell area. The route step removed
the wires of 898 changed nets (421 cells new, moved or resized) and the
router went from 5,021 violations after its first iteration to 0 after the
fifth, in 29 minutes at three threads. The antenna check then found 36
nets over the ratio, and the legality check after the diodes stopped the
stage on the clock-cell padding, which commit dd5a97c leaves out of every
check of the stage. This trial was not run again; the stage went on to the
routed database of run r12.
