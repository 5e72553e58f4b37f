.. ==========================================================================
.. r12_eco.rst  Post-route repair stage on run r12
.. ==========================================================================

=============================================
r12-eco: post-route repair stage on run r12
=============================================

The post-route repair stage (``make eco``, flow/eco.tcl) ran twice on the
routed database of run r12, which run r13 later reproduced byte for byte,
from a work tree whose ``build/flow`` was run r12's folder. Each run wrote
a flow variant of its own beside r12's ``base``. Sign-off judged the third
version's result in a whole run, from a work tree whose final database,
GDS and synthesized netlist were links to that variant, and the views and
own checks ran on it through ``FINAL_VARIANT=eco``.

.. image:: r12_eco_routed.png

*Routed layout of the third version's result, from* ``make -f
flow/Makefile image`` *on its 6_final.odb, reduced with* ``convert -resize
900x -colors 64``.

Second version (variant ``eco``)
=================================

The second version (commit dd5a97c) keeps the extracted parasitics of
every net that the repair leaves alone, and estimates the nets that it
changes, and the nets of every cell that it moved or resized, from the
placement. Its rounds, timed by the stage's own loader:

========== ============================= =====================================
Round      Before, after (ns)            Repair
========== ============================= =====================================
func       setup -2.458, +0.079;         52 buffers on 209 nets, 23 resized,
           hold -0.113, +0.030           setup repair, 66 hold buffers
shift      hold -0.178, +0.030           1 resized, 8 hold buffers
capture    hold -0.793, +0.030           397 hold buffers
func       setup -2.025, -1.506          setup repair
           (TNS -375.1, -119.1)
========== ============================= =====================================

The capture round read hold at -0.793 ns where the extraction had read
-0.292 ns, because it estimated the clock nets of the registers that the
first round had resized (431 nets estimated). Its hold buffers then sat on functional paths, which the
round does not time. The route step reached 0 router violations and was in
its second antenna round when the session that ran it ended, so this
version left no final database.

Third version (variant ``eco3``)
================================

Changes against the second version, each from a cause above or from run
r12's sign-off:

================================ ==============================================
Change                           Cause
================================ ==============================================
Clock nets keep their extraction the capture round's false hold misses on
unless their pins change          re-estimated clock nets
Functional setup guard: the      capture hold buffers on functional paths
shift and capture rounds hold    (the round weighs only its own mode's setup)
(dont_touch) every net whose
driver has less than 0.75 ns of
functional setup slack
repair_design with a longest     the worst setup path and capacitance pins
wire of 400 um                   were size-1 drivers on nets of 700 um and
                                 more, extracted at 509 fF (two thirds of it
                                 coupling) against about 130 fF by the
                                 placement estimate; over all nets the
                                 extraction read only 10% above the estimate
                                 (4,270 sampled nets, 95.7 against 87.1 pF)
Clock net split: a clock buffer  clock slew 658 ps at typical (869 ps at
near the far sinks of a clock    slow) on branch net clknet_4_3_0_clk_g0_regs
net whose register clock pins    (283 x 192 um, 1,630 ohm, 382 fF extracted);
read over 0.4 ns at slow         the next clock net read 0.362 ns
Port buffers: a buffer after     sign-off's 22 ports without a buffer: ten
each input port that meets a     scan inputs on a scan flop's SCD and twelve
cell other than a buffer, and    scan outputs from the test-mode AND gates
before each output driven by one
================================ ==============================================

The rounds:

========== ============================= =====================================
Round      Before, after (ns)            Repair
========== ============================= =====================================
func       setup -2.458, +0.056;         1 clock net split (two buffers), 22
           hold -0.113, +0.030           port buffers; 1,982 long wires and
                                         the electrical violators, 2,835
                                         buffers on 2,076 nets, 23 resized;
                                         setup 29 buffers, 83 resized;
                                         53 hold buffers; 5,560 nets guarded
shift      hold +0.029, +0.030           325 buffers on 336 nets (long wires
                                         after legalization), 1 hold buffer
capture    hold -0.509, +0.030           62 buffers on 103 nets, 532 hold
                                         buffers
func       setup -0.727, -0.290          56 buffers on 116 nets, setup 139
           (TNS -39.74, -1.46);          buffers and 42 resized, 1 hold
           hold +0.022, +0.030           buffer
========== ============================= =====================================

Setup before the last round was -0.727 ns. The guard held each net whose
driver had less than 0.75 ns of functional slack, but a capture path runs
through several unguarded nets, and a hold buffer on each of them adds up
on one functional path; the legalization of the first round's 3,038 new
cells (21 um on average) moved them after they were timed as well. Which of
the two cost more was not measured. Hold buffers rose from 1.73% to 2.28%
of the cell area.

The route step removed the wires of 6,981 changed nets (4,190 cells new,
moved or resized). The router went from 27,240 violations after its first
iteration to 0 after the seventh, at three threads. The antenna check then
found 94 nets over the ratio, and two antenna rounds followed.

The first antenna round added diodes on the 94 nets and the router went
from 2,857 violations to 0 in four iterations; the second round found one
net and routed back to 0 in three. The stage then placed fill, extracted
both corners and timed the result. It ran from 01:20 to 04:32 UTC at three
threads beside run r13: 9 min of extraction and preparation, 15 min for the
four rounds, 2 h 32 min in the route step, then extraction, timing, the
final report and the GDS.

The stage's own extraction of the result, against that of the database it
received:

======== ====== =============== =============== ============== =============
Mode     Corner Setup WNS (ns)  Setup TNS (ns)  Hold (ns)      Slew / cap
                                                               pins over
======== ====== =============== =============== ============== =============
func     slow   -2.458, -2.066  -31.45, -41.93  -0.015, +0.137 158 / 50,
                                                               30 / 16
func     fast   +2.230, +2.156  0, 0            -0.113, +0.020 4 / 18, 4 / 2
shift    slow   +3.875, +4.847  0, 0            -0.148, -0.336 as func
shift    fast   +9.686, +9.937  0, 0            -0.109, -0.150 as func
capture  slow   +13.675, +14.647 0, 0           -0.292, -0.336 as func
capture  fast   +18.268, +17.925 0, 0           -0.216, -0.150 as func
======== ====== =============== =============== ============== =============

The last round had timed functional setup at -0.290 ns, with the nets it
had changed estimated from the placement. Routed and extracted, the same
database reads -2.066 ns: the new and rerouted nets came out slower than
their estimates, as the nets of the flow's own repair had on global
routes. The electrical violators fell to a fifth, and hold in ``func``
was met, but hold in ``shift`` and ``capture`` grew to -0.336 ns at slow.
One pass of the stage therefore does not close timing. A second pass on
its own extracted result, and hold repair of the test modes that keeps the
functional paths' extracted slack, are the next steps; neither was run.

Sign-off of the third version
=============================

``signoff run signoff/limestone.toml`` on the third version's database,
against the release run of the same layout before repair (run r13):

============================= ========================== ==========================
Item                          r13 (release 1.0)          r12 with repair
============================= ========================== ==========================
Setup, ``func`` slow          -2.453 ns, 115 endpoints,  -2.076 ns, 151 endpoints,
                              TNS -27.07 ns              TNS -31.65 ns
Hold, ``func``                -0.012 slow, -0.071 fast   met at every corner
Hold, ``shift``               -0.096 slow, -0.085 fast   met at slow; -0.028 typical,
                                                         -0.088 fast (``scan_in[13]``)
Hold, ``capture``             -0.278 slow, -0.252 fast   met at slow; -0.041 typical,
                                                         -0.132 fast (53 endpoints)
Clock slew at typical         657.8 ps, 11 pins          315.4 ps, 10 pins
Slew / capacitance, slow      150 / 52 pins              30 / 16 pins
Ports without a buffer        22                         0
Own floorplan check           54.2%, passes              55.5%, fails (limit 55.0%)
Own clock-tree check          fails                      fails (group 0 skew 0.894,
                                                         scan spread 1.006 ns)
Scan groups, scan shift,      pass                       pass
view read-back
============================= ========================== ==========================

The kit's DRC deck passed (3 of 3 items, 87 minutes beside other runs),
and so did LVS (11 of 11), routing, antenna, structure, equiv, rtl and
gatesim (18 of 18). The run's verdict:

.. code-block:: text

   SIGNOFF FAIL limestone-func (not signed off): 26 passed; failed: record;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults

``record`` compared with the figures of run r11 that the work tree's
``runs/signoff.csv`` held. The shift workload's IR variant of the repaired
database had not ended when this was written.

The worst setup path is still pattern-cache macro 0's BIST compare
(``launch_bist_expect`` to ``fail``). The worst slew pin moved to a
pattern-cache address register, the worst capacitance pins to output-row
macro 0's ``B_DOUT`` outputs (93 fF against the macro's 64 fF), and the
worst clock slew to pattern-cache macro 1's ``launch_bist_ren`` register.
Whether that register hangs on the split net or on another one was not
traced. The repair adds 1.3 points
of utilization, past the floorplan check's upper limit. The stage is
therefore not part of release 1.0, and ``make signoff`` runs it only with
``FINAL_VARIANT=eco``.
