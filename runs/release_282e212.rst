.. ==========================================================================
.. release_282e212.rst  The release run on commit 282e212
.. ==========================================================================

=============================================
Release run on commit 282e212, without layout
=============================================

``signoff run signoff/limestone.toml --release`` ran once, on commit
282e212, in the clone in which ``make signoff`` was building run r12. A
script was to start it once the flow had written the final GDS, but it
waited only for the four-state reset check, which ``make -k signoff`` runs
even after a failed flow step. The flow of that commit had stopped in
global routing (EST-0104 in the flow's hook, record of run r12), so the
release run judged a build with a synthesised netlist and no routed
database or GDS. It began at 19:44 UTC and ended in 7 min 45 s.

Outcome, as the tool printed it:

.. code-block:: text

   SIGNOFF FAIL limestone-func (not signed off): 6 passed; failed: gatesim,
   equiv, rtl, structure, crossings, placement, macros, grid, routing,
   antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
   electrical, sdc, constrained, exceptions, goals, record; not applicable:
   frozen, rebuilt, levels, faults

The checks that need no layout passed (``lock``, ``design``, ``bench``
13 of 13, ``coverage``, ``mutants``, ``size``); every check of the layout
stopped on the missing ``6_final.odb`` and ``6_final.gds``, ``gatesim``
on the missing final netlist, and ``record`` on the figures that those
checks would have written. The report is kept in the run's build folder,
which is not committed.

This run judged no layout and says nothing of the design's state. It is
listed because the release run is made once on the commit to be released;
commit 282e212 is not released. The next release run waits for the final
database itself, and its commit is the one that the README names.
