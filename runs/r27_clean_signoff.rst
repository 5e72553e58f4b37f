.. ==========================================================================
.. r27_clean_signoff.rst  Sign-off from an empty build folder
.. ==========================================================================

================================================
r27: ``make signoff`` from an empty build folder
================================================

Run r27 ran ``make signoff`` as one command in a fresh clone of commit
9119838 (RTL 7217674), whose ``build`` folder was an empty cache folder, at
twelve threads. Every stage ran: synthesis, the flow's stages to GDS, the
post-route repair stage (no stamp, so it ran in full), the timing ECO, the
four-state check, the hand-off views, the project's checks on the final
database, and sign-off of the functional and shift configurations, each in
full. A record run (``signoff run --record`` with the figures' items) ran
beside sign-off once the ECO's GDS was written.

1. Stages
=========

The times below are the run's, read from the results' file times and the
log.

================================ ============= ========
Stage                            Ended (UTC)   Elapsed
================================ ============= ========
start of ``make signoff``        14:47:43      --
synthesis                        14:48:36      0 h 01
placement                        14:58:28      0 h 11
clock tree                       15:06:13      0 h 19
detailed routing                 15:43:32      0 h 56
flow GDS (variant ``base``)      15:48:31      1 h 01
post-route repair GDS (``eco``)  17:15:27      2 h 28
timing ECO GDS (``teco``)        17:44:29      2 h 57
functional sign-off              18:53:12      4 h 05
shift sign-off, end of the run   19:42:54      4 h 55
================================ ============= ========

2. Result
=========

The final DEF of each variant is, apart from its header lines, byte for
byte that of the runs whose stages were built in the clone of runs r19 and
r20: the flow's (``base``) and the repair stage's (``eco``) those of run
r20, the timing ECO's that of run r26. The timing ECO took the same path as
in run r26: the ``clk_cfg`` chain's last stage became an ``sg13g2_buf_4`` and
round 1 met the timing targets with six electrical violators, as many as
its source (worst slack against the targets 0.031 ns on its extraction).
The record run left ``runs/signoff.csv`` unchanged.

Verdicts:

    SIGNOFF PASS limestone-func: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

    SIGNOFF PASS limestone-shift: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The figures equal run r26's: setup +0.015 ns in ``func`` at slow (the port
``pix_tready`` to ``u_output_row.out_entry[3][3]``), hold +0.051 ns at fast,
172.36 mW and 0.76% worst static drop at the functional workload, 54.03 mW
and 0.24% at the shift workload. The kit's DRC deck found no marker (``drc`` 3 of 3, in 3,023 s for the functional configuration and 2,956 s for the shift one) and LVS passed 11 of 11 items in each. The project's checks on the final
database all passed, with the figures of run r26 (record of runs r21 to
r26, section 4): the ``clk_cfg`` balances, the 14 SRAM clock leads, the scan
spread, scan groups of 2,512, 2,515, 2,515 and 2,516 flip-flops with 16
chains of 628 or 629, the scan shift simulation, the nine view read-backs
at each of three corners and every bad input. ``make signoff`` ended with
exit status 0 at 19:42:54, 4 h 55 min after its start.

3. What this run does not show
==============================

* The run carries the RTL of commit 7217674. The merge's hold (the
  specification, section 5.3) came after it and has no layout.
* The thin margins of run r26 stand: the block's ``clk_cfg`` balance at slow
  0.004 ns, group 3's at fast 0.009 ns, the scan spread at fast 0.001 ns and
  the worst setup path 0.015 ns.
* The repair stage still extracts both corners in one session (record of
  runs r21 to r26, section 6).
