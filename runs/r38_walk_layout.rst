.. ==========================================================================
.. r38_walk_layout.rst  Layout of the row-pacing RTL with timed scan_en
.. ==========================================================================

============================================================
r38: layout of RTL 80d6e3b with the scan_en constraints
============================================================

Run r38 lays out the current RTL (commit 80d6e3b: the pacing of rows
without an owned window of run r36 and the walk order and marker lag of run
r37) with the constraints that time ``scan_en`` in ``shift`` and
``capture`` (run r35). It is ``make final`` of a checkout of the main branch
into an empty build folder at twelve threads, started at commit 80d6e3b.
The commits after it up to the one that holds this record change the
testbench, documents, the reference model's rule check, the Makefile's
sign-off target and the sign-off configuration, none of them an input of a
flow stage, so the stages' content stamps stand.

The machine ran other work beside the flow (the mutation run, a CI
equivalent and the bench simulations of runs r36 and r37), so the stage
times below are longer than run r32's and are not figures of the flow.

Flow
====

========================= ===================================================
Stage                     Result
========================= ===================================================
Synthesis to placement    scan groups 2,527, 2,527, 2,528 and 2,528 (10,110
                          flip-flops), chains of 631 or 632, one lockup latch
Clock tree                flow's ``func`` setup -0.115 ns at slow after its
                          repair (worst endpoint ``u_sequencer.s1_row[10]``)
Global route              0 overflow on every layer; worst setup -0.017 ns
                          against the repair's 0.1 ns margin
                          (``u_vshear.g_lane[5].u_interpolator.sum[6]``);
                          138 hold buffers
Detailed route            0 violations after three antenna rounds
Final report              worst setup +0.25 ns at slow, 0 TNS; 87,314 placed
                          cells without fill (1,471,072 um2 of standard
                          cells), 55% utilization with the macros
========================= ===================================================

The paths that the change adds, ``ring_blank`` into pass two's crossbar
select, the table walk's next-row span and the lag into the merge's row age,
are not among the worst paths of any stage.

Repair stage
============

The repair stage's own extraction of the flow's routed database, and of the
result of each pass, read (ns, worst of the mode; hold at fast):

======== ============ ============ ============ ============ ============ ============
Pass     func setup   func hold    shift setup  shift hold   capture      capture
         (slow)       (fast)       (slow)       (fast)       setup (slow) hold (fast)
======== ============ ============ ============ ============ ============ ============
before   +0.067       -0.068       +4.205       -0.045       +6.510       -0.200
pass 1   +0.078       -0.006       +3.534       -0.006       +5.633       -0.013
pass 2   +0.097       +0.053       +3.317       +0.056       +5.423       +0.029
pass 3   +0.119       +0.053       +3.316       +0.056       +5.424       +0.049
======== ============ ============ ============ ============ ============ ============

Sign-off checks on the flow's database
======================================

Sign-off ran with ``-D final=base`` on the flow's routed database, with
``--only`` (so each verdict reads SIGNOFF PARTIAL), to find faults of the
new RTL and constraints before the repair stage ended:

* ``structure`` 7 of 7, ``equiv`` 6 of 6 and ``gatesim`` 20 of 20.
* ``crossings`` failed 6 of 7 items: 66,818 crossings in ``shift`` with no
  entry, between the four scan groups. With ``scan_en`` no longer held at 1
  in ``shift``, the check takes it as 0 and finds the functional paths
  between groups, which ``shift.sdc`` bounds at 30 ns without hold, so the
  scan clocks are not timed together there. In shift every flip-flop takes
  its scan input and no chain crosses a group, so the paths carry no shift
  data. The sign-off configuration now lists them for mode ``shift`` alone
  with scheme ``other`` and that reason, and the check then passed 8 of 8
  on the same database, with 71,182 crossings under the entry printed as not
  verified.
* ``power`` 4 of 4: 174.9 mW on the functional workload at the typical
  corner (run r32: 171.79 mW), activity from 9,127 to 151,608 ns.
* ``ir`` 2 of 2: 0.775% (9.3 mV) on ``VDD`` and 0.767% on ``VSS`` against
  1.6%.
* ``sdc``, ``constrained`` and ``exceptions`` pass, with 84,439 timed and
  28,244 excepted endpoints.

State
=====

The third pass meets every target of the stage: setup in every mode at
slow (``func`` +0.119 ns), hold of at least +0.049 ns at fast, and no slew,
capacitance or fanout violator on its extraction. The stage wrote its final database and GDS
(``eco/6_final``, picture ``r38_eco_routed.png``), and its content stamp
stands. The timing
ECO was running, and the views, the own checks on the final database and
the two sign-off runs had not run when this record was written, so run r38 is not signed
off. ``make signoff SIGNOFF_FLAGS=--record`` in a checkout with the same
build folder goes on from the stages whose content stamps stand.
