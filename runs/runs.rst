.. ==========================================================================
.. runs.rst  Table of implementation runs
.. ==========================================================================

====
Runs
====

Each run that decided something has a record of its own in this folder. The
table gives the stage that each run reached and its figures at the slow corner.
Timing before the clock tree uses ideal clocks, 5% derates and 3% setup
uncertainty. Area is the standard-cell area without fill, and utilization adds
the macros over the core.

===== ============ ========== ========= ========= ========= ========== ===== ============ =========
Run   RTL commit   Stage      WNS (ns)  TNS (ns)  Hold (ns) GR overflow DRC   Cells        Util.
===== ============ ========== ========= ========= ========= ========== ===== ============ =========
r01   5f0b2b7      placed     -0.281    -5.595    -0.455    not run    --    91,183       67.3%
===== ============ ========== ========= ========= ========= ========== ===== ============ =========
