.. ==========================================================================
.. r04_ci_checkout.rst  Clean checkout through CI and detailed placement
.. ==========================================================================

=====================================================
r04: clean checkout, CI run and detailed placement
=====================================================

Commit cdeb119 was cloned into an empty folder and ``.ci/run`` was run with an
empty ``HOME``, as CI runs it. The detailed placement stage was then run on
the same build with ``make place``.

CI
==

The whole CI run took 26 min 35 s. Its sign-off part printed these lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        13 of 13 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 310 s
    PASS  sdc          30 of 30 items passed, 137 s
    PASS  constrained  26 of 26 items passed, 136 s
    PASS  exceptions   3 of 3 items passed, 136 s

The project's own checks on the globally placed database all passed: the
placed checks (222 endpoints checked, 0 unconstrained), the floorplan check,
the scan group check (``SCAN GROUPS PASS``) and the scan shift simulation
(``shifted 1330 cycles, 11540 bits compared, 0 mismatches``).

Results
=======

The placed figures are at the slow corner with ideal clocks, 5% derates and
3% setup uncertainty, with scan flip-flops and clock gates in.

===================== ================ ================
Figure                Global placement Detailed place.
===================== ================ ================
Standard cells        77,048           78,983
Cell area (um2)       1,232,270        1,247,020
Utilization           52.8%            53.1%
Setup WNS (ns)        -0.270           -0.241
Setup TNS (ns)        -2.59            -2.76
Hold WNS (ns)         -0.389           -0.371
===================== ================ ================

The scan groups hold 25.4%, 27.3%, 25.5% and 21.9% of the 9,741 scan
flip-flops, with chains of 618, 665, 621 and 533 flip-flops in groups 0 to 3,
equal within one flip-flop inside each group.

The worst setup path runs from ``g_datapath[0].second`` of pass one to
``g_datapath[1].next_slot``, the walker of the other datapath, which now sits
in the centre band. The worst hold paths are at the SRAM inputs (for example
``u_pattern_cache.launch_addr`` to the cache macro, -0.37 ns), which the early
macro clocks and hold repair after the clock tree are to cover.

Setup at detailed placement is within 5% of the 7.518 ns period (-0.376 ns).

Not run
=======

Clock tree, hold repair, routing, GDS and the sign-off run were not part of
this run.
