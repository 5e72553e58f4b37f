.. ==========================================================================
.. r05_ci_final.rst  Clean-checkout CI run after the four-state check
.. ==========================================================================

===================================
r05: CI run on the four-state check
===================================

Commit 135464b added the four-state reset check and qualified the pixel
side-band outputs by valid. It was cloned into an empty folder and
``.ci/run`` was run with an empty ``HOME``. The run took 19 min 53 s and
passed.

The sign-off figures were 9 of 9 bench runs, 98.9% of lines, 98.2% of
branches, 27 of 30 mutants and 16 of 20 control mutants, with the workload's
``row_overhead_cycles`` at 0. The four-state check printed ``X RESET PASS``
on the RTL and ``X RESET FAIL cfg_bvalid unknown from clk edge 8`` on its bad
input. The scan groups held 25.3%, 27.3%, 25.5% and 21.9% of 9,733 scan
flip-flops, and the scan shift simulation passed.

Global placement gave setup WNS -0.168 ns and TNS -0.33 ns with ideal
clocks at the slow corner, hold WNS -0.383 ns at the SRAM inputs, 76,125
standard cells and 52.7% utilization. Detailed placement was not run on this
commit.
