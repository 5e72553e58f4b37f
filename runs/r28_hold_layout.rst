.. ==========================================================================
.. r28_hold_layout.rst  First layout of the merge's hold
.. ==========================================================================

=======================================================
r28: first layout of the merge's hold, from empty build
=======================================================

Run r28 built commit 45ef8c1 (RTL 2d47264, the merge's hold of the
specification, section 5.3) in a fresh clone whose ``build`` folder was an
empty cache folder, at twelve threads, by one script:
``make -k final x_reset x_reset_case views final_checks`` (every stage, the
four-state check, the views and the own checks on the final database), then
the record runs of both configurations (``signoff run --record`` with the
figures' items), then ``make signoff``. The record runs came first because
the hold moves the bench's figures and the layout moves the timing figures
by more than the 2% that ``record`` allows. ``make signoff`` found every
stage up to date (the repair stage and the timing ECO by their stamps),
ran the own checks again and started the functional configuration's
sign-off. At 00:40 the shell of ``make signoff`` was stopped by a process
kill meant for the build of run r29, whose command line it matched; the
functional sign-off, already running, went on to its end, and the shift
configuration, which the shell would have started next, was then run on
its own with the same command (``signoff run`` with the shift variables),
in full.

1. Stages
=========

Times from the results' file times and the script's log (UTC, 23 to 24
December).

================================ ============= ========
Stage                            Ended (UTC)   Elapsed
================================ ============= ========
start                            20:33:29      --
synthesis                        20:35:00      0 h 02
placement                        20:49:52      0 h 16
clock tree                       21:00:11      0 h 27
detailed routing                 21:41:10      1 h 08
flow GDS (variant ``base``)      21:46         1 h 13
post-route repair GDS (``eco``)  23:17:01      2 h 44
timing ECO GDS (``teco``)        23:27:02      2 h 54
views and own checks             23:41:44      3 h 08
record runs (functional, shift)  23:55:35      3 h 22
``make signoff`` shell stopped    00:40:00      4 h 07
functional sign-off              00:50:43      4 h 17
shift sign-off (on its own)      01:45:25      5 h 12
================================ ============= ========

2. Flow and repair
==================

Global routing ended with no overflow (Metal2 34.3%, Metal3 42.4% used),
and its timing repair took setup from -0.974 ns (591 endpoints, the
sequencer's queue head first) to met on the global-route estimate. The
flow's final report read a worst slack of +0.11 ns. Detailed routing ended
with no violation and no antenna fault.

The repair stage's figures on its own extraction, before and after its
three passes (ns; electrical: slew, capacitance and fanout pins):

======= ====== ============== ============== ============== ==============
Mode    Corner Setup before   Hold before    Setup after    Hold after
======= ====== ============== ============== ============== ==============
func    slow   -0.088         +0.053         +0.109         +0.177
func    fast   +2.403         -0.067         +2.366         +0.051
shift   slow   +3.507         +0.002         +2.988         +0.214
shift   fast   +9.434         -0.064         +9.354         +0.050
capture slow   +13.307        -0.116         +12.788        +0.214
capture fast   +18.205        -0.333         +18.155        +0.050
======= ====== ============== ============== ============== ==============

It cleared the 9 capacitance and 17 fanout pins that it received at slow
and left one slew pin there in each mode. The
timing ECO's round 0, on its extraction one corner a session, read every
mode within its targets (``func`` setup +0.109 ns at slow, hold +0.041 ns
in ``func`` and +0.034 ns in ``capture`` at fast, targets 0 and 0.02 ns)
with three electrical violators, as many as its source, so round 0 was the
result and no ``clk_cfg`` edit was made.

3. Sign-off
===========

The record runs wrote ``runs/signoff.csv``: the frame ends at 159,201 ns
(159,118 ns before the hold), synthesis keeps 144,617 cells (145,668), the
routed cell area is 1,467,362 um2 (1,474,563), setup +0.070 ns and hold
+0.034 ns (+0.015 and +0.051 ns), 171.76 mW at the functional workload
(172.36) and 53.74 mW at the shift workload (54.03).

Verdicts:

    SIGNOFF FAIL limestone-func (not signed off): 29 passed; failed:
    electrical; not applicable: frozen, rebuilt, levels, faults

``electrical`` passed 25 of its 28 items and failed ``slew`` at slow in
``func``, ``shift`` and ``capture`` on one pin,
``u_line_buffer.g_macro[3].u_sram.u_macro/A_MEN``, at 0.657 ns against
0.5952 ns. Its net ``_129913_`` has two pins: the driver ``_212252_``, a
size-1 ``sg13g2_nor2b_1`` at (1,271.5, 729.5) um, and the macro at
(862.1, 568.7) um, some 560 um apart (correction, record of run r31:
that is the macro's origin; the pin lies some 63 um from the driver). It
is the one slew violator that the
repair stage left in each mode and the timing ECO counted among its three;
the ECO ends at the first round with no more electrical violators than
its source, and ``repair_design`` in both stages left the pin as it was.
DRC passed 3 of 3 with no marker (2,941 s), LVS 11 of 11, ``slack`` 45 of
45, ``clocks`` 36 of 36, ``ir`` 2 of 2 (worst drop 0.77%, 9.22 mV, at the
functional workload's 171.76 mW), ``gatesim`` 20 of 20, ``record`` 20 of
20.

    SIGNOFF FAIL limestone-shift (not signed off): 29 passed; failed:
    electrical; not applicable: frozen, rebuilt, levels, faults

The shift configuration failed on the same pin and passed the rest, DRC
(3 of 3, 2,931 s) and LVS among them; at the shift workload's 53.74 mW the
worst static drop is 0.24% (2.86 mV). It ran from 00:56:36, beside run
r29's own checks and a timing ECO trial in other clones on the same machine.

Timing of sign-off, worst slack by mode and corner (ns):

======= ====== ====== ====== ================================================
Mode    Corner Setup  Hold   Worst hold endpoint
======= ====== ====== ====== ================================================
func    slow   +0.070 +0.169 SRAM ``u_line_buffer.g_macro[1]`` ``A_BIST_DIN[15]``
func    typ    +1.710 +0.105 SRAM ``u_line_buffer.g_macro[1]`` ``B_BIST_ADDR[6]``
func    fast   +2.337 +0.041 ``u_sequencer.s2_sh[4]``
shift   slow   +2.972 +0.215 ``u_sequencer.s2_sv[0]`` scan input
shift   fast   +9.161 +0.050 ``u_sequencer.s2_sv[0]`` scan input
capture slow   +12.77 +0.215 ``u_sequencer.s2_sv[0]`` scan input
capture fast   +18.15 +0.034 ``u_output_row.g_macro[1].u_sram.launch_bist_ren``
======= ====== ====== ====== ================================================

The worst setup path runs from the core reset synchronizer's second stage to
``u_pattern_cache.g_macro[2].u_sram.read_issued`` (+0.070 ns at slow). The
merge's worst setup endpoint is ``u_merge.row_age[0]`` at +1.151 ns, so the
hold's counter is not near the limit (review finding H-03).

4. Own checks
=============

Every own check on the final database passed but one: the scan groups hold
2,516, 2,517, 2,518 and 2,516 flip-flops (25.0% each), the 16 chains 629 or
630, none crossing a group; the scan shift simulation through all 16 chains
on the final netlist compared 10,094 bits with no mismatch; utilization is
54.5%; hold buffers are 2,149 cells, 2.39% of the cell area; every group's
skew, the ``clk_cfg`` balances (group 3 +0.013 ns and the block -0.036 ns at
slow, -0.062 and -0.065 ns at fast, limits 0.150 and 0.075) and the 14 SRAM
clock leads pass at both corners; the layer densities, the nine view
read-backs at each corner and every bad input pass.

The miss: the five scan clock subtrees (port to registers, the mean of each
subtree) spread 0.080 ns at slow (limit 0.150) and **0.135 ns at fast
(limit 0.075)**:

=================== ========== ==========
Subtree             Slow (ns)  Fast (ns)
=================== ========== ==========
group 0 ``clk``     5.435      2.307
group 1 ``clk``     5.384      2.173
group 2 ``clk``     5.442      2.226
group 3 ``clk``     5.465      2.290
group 3 ``clk_cfg`` 5.416      2.218
=================== ========== ==========

Cause: the clock tree's chain step, run again in each of the repair stage's
passes, trims each scan chain to the latest subtree at the slow corner alone
(its last pass read a spread of 0.083 ns there), and a chain's buffers lose
more of their delay from slow to fast than the subtrees' own trees: group
1's chain reaches its mux 0.291 ns after group 0's at slow and 0.036 ns
after it at fast. The timing ECO, whose ``clk_cfg`` step times chain edits
at both corners, met its timing targets in round 0 and stopped before that
step, and it had no such step for the scan chains. ``make signoff`` ended
without an exit status of its own, its shell having been stopped; the
``final_checks`` step that it ran had failed on this item (make exit 2 in
the first step of the script).
The fix is the timing ECO's scan chain step, run on this database as run
r29 (record ``r29_scan_chain_trim.rst``).
