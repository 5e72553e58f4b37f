.. ==========================================================================
.. r30_scan_chain_rounds.rst  Timing ECO with scan chain trials each round
.. ==========================================================================

=========================================================
r30: the scan chain trials repeated on each routed round
=========================================================

Run r30 ran the timing ECO of the commit that holds this record on run
r28's repaired database, in a third clone with copies of run r28's flow
and repair results, at twelve threads. The change to run r29's ECO: where
round 0 misses the clock chains' margin, every later round runs the
clock-tree check and the chain trials again on its own extraction, edits
again while the margin is missed, and a round that meets the margin stands
before one that does not.

Rounds, on the ECO's own extraction (one corner a session) and the
clock-tree check run on it at each corner (ns):

===== ============================= ========= ========= ========= ==========
Round Clock edits made after it     Scan      Scan      ``func``  Worst hold
                                    spread    spread    setup     (fast)
                                    slow      fast      slow
===== ============================= ========= ========= ========= ==========
0     g0 and g3 lose a buffer, g1   0.081     0.134     +0.109    +0.034
      gains one, clk_cfg +buf_2
1     g0 and g3 last stage to       0.155     0.049     +0.089    +0.046
      buf_4, clk_cfg to buf_1
2     none (margin +0.015 ns)       0.127     0.060     +0.116    +0.050
===== ============================= ========= ========= ========= ==========

Round 1 is run r29's result, and the trials of round 1 predicted 0.125
and 0.061 ns for round 2, which read 0.127 and 0.060 ns once routed. Round
2 is the result: every timing target met in every mode at both corners,
the ``clk_cfg`` balances' worst margin +0.042 ns, and the same three
electrical violators (the ``A_MEN`` slew pin of run r28 in each mode).

What this run does not show:

* Sign-off did not run on it, and it keeps the ``A_MEN`` slew miss.
* The spreads above come from the clock-tree check on the ECO's own
  extraction. On the views' extraction of the final database the check
  passed at both corners with the same figures, 0.127 ns at slow and
  0.060 ns at fast, and 0 failures in ``func`` and ``shift`` at each
  corner (``clk_cfg``: group 3 +0.108 and -0.023 ns, the block +0.059 and
  -0.025 ns), as did the scan group and scan shift checks. The density,
  read-back and bad-input checks were still running when this record was
  first written; they were run again to their end on the same database
  later (the flow's ``density``, ``views_readback``, ``check_cases``,
  ``density_case`` and ``views_cases`` targets) and all passed: the
  abstract and the timing models agree on 515 signal pins in each mode and
  corner, and every bad input was rejected.
* No ``make signoff`` of this commit from an empty build folder has run.
