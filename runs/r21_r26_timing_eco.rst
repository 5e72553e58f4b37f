.. ==========================================================================
.. r21_r26_timing_eco.rst  Timing ECO on the repaired database
.. ==========================================================================

=============================================
r21 to r26: the timing ECO on run r20's layout
=============================================

Runs r21 to r26 ran ``make signoff`` in the clone of runs r19 and r20, whose
flow stages were built at commit 2fbd116 and whose repair stage ran at
commit 2551a20 (run r20). The runs' commits change the timing ECO
(``flow/teco.tcl``, ``flow/teco.mk``, plan section 11.7), the stage stamps
and the documents; no input of the flow's stages or of the repair stage
changed (``git diff 2551a20`` over ``flow/eco.tcl``, ``eco_extract.tcl``,
``eco.mk``, ``config.mk``, ``backend.mk``, ``modes.tcl``,
``cts_clock_groups.tcl``, ``cell_padding.tcl``, ``route_layers.tcl``,
``parasitics.tcl``, ``views.mk`` and ``constraints/`` is empty). The repair
stage's stamp was written by hand over run r20's repaired database before
run r21, with the same script that ``make`` uses
(``make -f flow/Makefile --eval`` on ``$(STAGE_STAMP) write``), so that
``make signoff`` skipped that stage (``eco: stage skipped, its inputs are
unchanged``) and began at the timing ECO. All runs used twelve threads.

1. Cause of run r20's setup miss
================================

Run r20's repair stage read functional setup at slow as +0.009 ns after its
third pass's rounds, on the second pass's extraction and placement
estimates of the nets that the pass changed; its own extraction of the
routed result read -0.515 ns, and sign-off -0.425 ns. The worst path runs
from the port ``cfg_wvalid`` through the die table's decode logic to the
enable of ``u_die_table.g_lane[121].u_gate.u_gate``. Read on the same
database (probe sessions on the stage's saved databases):

======================= ============================= =============================
Net                     pass 2's routed result        pass 3's routed result
======================= ============================= =============================
``net33411`` (one load) 367.7 um, 22 vias, 0.090 pF   1,016.7 um, 186 vias, 0.186 pF
``net32299``            492.4 um, 74 vias, 0.087 pF   1,021.4 um, 275 vias, 0.187 pF
``net32280``            467.8 um, 92 vias, 0.095 pF   735.3 um, 162 vias, 0.151 pF
======================= ============================= =============================

Pass 3 had resized ``net33411``'s load (``_213055_``, ``sg13g2_inv_1`` to
``_2``), so the route step took its wires out and routed it again among
the finished wires of the crowded decode region; the global route of the 86
changed nets saw the finished wires as blockages (resource 2.73 M against
3.60 M on the full route) and ended without overflow, and the detailed
router took the detour. Five nets there doubled their capacitance; of
87,649 nets, 736 changed by more than 0.5 fF. The clock edits of that pass
moved no part of the path's clock (both the launch reference and the
capture lie behind group 3's ``clk_cfg`` chain).

2. Runs
=======

============ ======== ========================================================
Run          Commit   Outcome
============ ======== ========================================================
r21          d0bfa25  The timing ECO's first round stopped in its first
                      ``repair_timing`` with signal 11 in
                      ``grt::GlobalRouter::addDirtyNet`` (``swapMaster``),
                      as a hand-started fourth pass had on run r20's database,
                      although the round had set the route guides aside.
r22          195325c  With ``grt::have_routes`` called before the repair, the
                      first round's main repair resized three cells and read
                      +0.103 ns; the round's last main round then stopped on
                      the ECO's own check that every net have guides (the
                      capture round had added a delay cell).
r23          5214fdd  Stopped by hand in the first round, to run the
                      ``clk_cfg`` chain edit (commit 795584e) before it.
r24          7b6f7bf  Stopped by hand after round 0: the clock-tree check on
                      the ECO's extraction read group 3's ``clk_cfg`` balance
                      at fast as -0.061 ns where the same check on the
                      hand-off view had read -0.083 ns on run r20. The
                      repair stage's extraction writes both corners in one
                      session, and its fast SPEF came out about 10% under
                      the view's capacitance (``net42888``: 0.3131 against
                      0.3481 pF, the typical 0.3956 pF x 0.88); one corner a
                      session, the same script gives 0.3481 pF.
r25          73d47a8  Ran through the ECO and the checks; sign-off was
                      stopped by hand after 30 of its items (below).
r26          03f0e4a  ``make signoff`` as one command (section 4).
============ ======== ========================================================

3. Run r25
==========

Round 0 measured run r20's repaired database on the ECO's extraction, one
corner a session: functional setup at slow -0.513 ns, hold 0.036 ns in
``func`` at fast (sign-off read 0.036 ns on run r20; the repair stage's
extraction had read 0.051 ns), 0.051 ns in ``shift`` and ``capture``. The
clock-tree check read group 3's ``clk_cfg`` at +0.039 ns slow and -0.083 ns
fast; the chain took one more ``sg13g2_buf_1`` (predicted +0.135 and
-0.042 ns).

Round 1 resized ``place33412``, ``place37452`` and ``place32281`` from
``sg13g2_buf_1`` to ``sg13g2_buf_2`` in its main rounds (the test-mode
rounds found nothing to repair), so that with the chain buffer four cells
changed and eight nets were routed again (router: 210 violations at the
first iteration, none after the fourth). ``net33411`` came back at 428 um.
The round's extraction read:

======== ===== ================ =========
Mode     Corner Setup WNS (ns)  Hold (ns)
======== ===== ================ =========
func     slow  +0.110           +0.166
func     fast  +2.350           +0.051
shift    slow  +3.133           +0.166
shift    fast  +9.214           +0.051
capture  slow  +12.933          +0.166
capture  fast  +18.092          +0.051
======== ===== ================ =========

and the stage ended there. The hand-off views and the project's checks ran;
the clock-tree check read group 3's ``clk_cfg`` at +0.147 ns slow and
-0.038 ns fast, both within their limits, and the block's at +0.214 ns slow
against 0.150 ns: the edit had been chosen on the group's balances alone.
Sign-off ran its items until it was stopped for run r26; every item that
it finished passed except ``slack``, which failed only because the pending
row for setup had no miss under it. Its timing reports read setup met in
every mode at every corner (``func`` at slow +0.015 ns, from the port
``pix_tready`` to ``u_output_row.out_entry[3][3]``, the same path and figure
as run r20's ``clk`` group; the die table's clock-gate enables +0.272 ns)
and hold met (+0.051 ns in every mode at fast). ``drc``, ``lvs`` and the
items after them did not run.

4. Run r26
==========

``make signoff`` at commit 03f0e4a ran from 10:57 to 12:18 (1 h 22 min):
the repair stage skipped by its stamp, the timing ECO to its GDS in 23
minutes, then the hand-off views, the project's checks, sign-off and the
shift workload's power and IR. The commit removed the pending row for
setup, after run r25's sign-off had found nothing under it.

The ECO's round 0 read run r20's database as run r25 had. The ``clk_cfg``
trials, timed at each corner with one corner loaded (``teco_cfg``):

===================================== ========= ========= ====================
Edit at ``u_clock_mux_cfg_g3.u_mux``  Slow (ns) Fast (ns) Worst margin over
                                                          the four balances
===================================== ========= ========= ====================
none                                  --        --        -0.008 (group, fast)
last stage to ``sg13g2_buf_2``        +0.007    +0.003    -0.005
last stage to ``sg13g2_buf_4``        +0.035    +0.014    +0.005
one more ``sg13g2_buf_1``             +0.090    +0.039    -0.050 (block, slow)
last stage taken out                  -0.084    -0.036    -0.044
===================================== ========= ========= ====================

and the last stage, ``cfg_delay_u_clock_mux_cfg_g3_u_mux_13``, became an
``sg13g2_buf_4``. Round 1 resized the same three decode buffers as run r25
and added one hold cell in its main round (``func`` hold at fast from 0.036
to 0.051 ns on the extraction), so that five cells changed and ten nets were
routed again (router: 189 violations at the first iteration, none after the
fourth). Its extraction read the same figures as run r25's round 1, and the
stage ended there: 87,854 cells, hold cells 2.64% of the cell area.

Verdict of the functional configuration:

    SIGNOFF PASS limestone-func: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

with ``drc`` 3 of 3 (the kit's deck, 2,381 s; density not judged by the
deck run, the SRAM macros black boxes), ``lvs`` 11 of 11, ``slack`` 45 of 45,
``electrical`` 28 of 28, ``clocks`` 36 of 36 and ``record`` 20 of 20 among the
passes. Setup is met in every mode at every corner, the worst +0.015 ns in
``func`` at slow (the port ``pix_tready`` to
``u_output_row.out_entry[3][3]``), and hold by +0.051 ns at fast. Power is
172.36 mW at the workload and the worst static drop 0.76% (9.08 mV on
VDD). The shift workload's configuration, run as ``make signoff`` runs it
(``--only power,ir``), read 54.03 mW and 0.24% (2.88 mV), both items
passing, and its verdict is ``SIGNOFF PARTIAL`` since only those two items
ran. Full runs of the shift configuration on the same database followed
(section 5).

The project's checks on the final database all passed (``make signoff``
exit 0), among them the clock-tree check at both corners:

========================================= ============ ============
Balance, ``clk_cfg`` against ``clk``      Slow (ns)    Fast (ns)
========================================= ============ ============
group 3 (limits 0.150 and 0.075)          +0.079       -0.066
all groups (limits 0.150 and 0.075)       +0.146       -0.005
========================================= ============ ============

and all 14 SRAM clock leads in their windows, the scan subtrees spread
0.100 ns at slow and 0.074 ns at fast (limits 0.150 and 0.075), scan groups
and chains (16 chains of 628 or 629), the scan shift simulation through all
16 chains on the final netlist, the nine view read-backs, the layer density
script and every bad input, the stage stamp's among them. The block's
balance at slow, group 3's at fast and the scan spread at fast stand within
0.004, 0.009 and 0.001 ns of their limits.

The layout picture is ``r26_teco_routed.png``.

5. Shift configuration in full
==============================

The shift workload's configuration (``-D ir=shift -D ir_run=test=scan -D
ir_from=shift_from_ns -D ir_to=shift_to_ns``, verdict name
``limestone-shift``) then ran in full on run r26's database, with an
``--out`` of its own. The first run read 29 passed and ``record`` failed:
``runs/signoff.csv`` had no row for ``limestone-shift``. A record run of that
configuration (``--record`` with the figures' items) wrote its rows, and the
full run again read:

    SIGNOFF PASS limestone-shift: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

(``drc`` 3 of 3 in 2,496 s, ``lvs`` 11 of 11; power 54.03 mW, worst static
drop 0.24% (2.88 mV) on VDD and 0.23% on VSS). ``make signoff`` now runs
this configuration in full after the functional one.

6. Weaknesses found
===================

* The repair stage's extraction writes both corners in one session, and its
  fast SPEF is about 10% low in capacitance (run r24). The stage's repair and
  figures at fast rest on it; the timing ECO extracts one corner a session
  and re-measures. The repair stage keeps its extraction in these runs, so
  that run r20's result and its stamp stand.
* The flow's stages and the repair stage were not run again in runs r21 to
  r26; they ran at commits 2fbd116 and 2551a20 in the same clone (runs r19
  and r20). No run has yet gone from an empty build folder through
  ``make signoff`` with the timing ECO.
* The block's ``clk_cfg`` balance at slow, group 3's at fast and the scan
  spread at fast pass by 0.004, 0.009 and 0.001 ns, and the worst setup
  path by 0.015 ns.
