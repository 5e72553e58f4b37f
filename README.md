# Limestone-DSE

Limestone-DSE is the die-stamping engine of a panel-level direct-imaging
rasterizer. It stamps one rasterized die pattern at every die site of a
reconstituted panel, moving each stamp by the die's measured subpixel shift
and rotating it by up to 1 mrad as three shears. Pixels are 4-bit gray, eight
per cycle at 133 MHz. The block is one flat hardened level in IHP SG13G2 with
14 SRAM macros: a four-macro pattern cache, an eight-row line-buffer ring and
two output row buffers.

![Routed layout of run r10](runs/r10_routed.png)

*Routed layout of run r10 (commit c2d572c): pattern cache at the north-west, line-buffer ring at the south-west, output rows 60 um off the east edge.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**: no SIGNOFF PASS exists. The second full
pass (run r10) took the committed design from synthesis through scan
insertion, clock trees, global and detailed routing to GDS, and ran
`signoff run signoff/limestone.toml --record` whole, in the `func`, `shift`
and `capture` modes at the slow, typical and fast corners, with both static
IR workloads (the shift workload as the `limestone-shift` variant of the same
configuration). The run reached its verdict, SIGNOFF FAIL, in 1 h 56 min:
`drc` failed on the router's five leftover spacing violations and on
off-grid edges of the TopMetal2 supply taps (the tap script now cuts them to
the grid), and `gatesim` and `rtl` failed only because the pending list of
run r09 still held rows for them, while every item of their own passed. With
the pending list as committed now, every failure of the run is listed. Every miss stands in
[signoff/pending](signoff/pending) with its figure, and the run's record is
[runs/r10_second_full_pass.rst](runs/r10_second_full_pass.rst). The first
full pass (run r09) also ran to a verdict, SIGNOFF FAIL, recorded in
[runs/r09_first_full_pass.rst](runs/r09_first_full_pass.rst).

The design is flat, so flat timing across a hierarchy does not apply: it has
no hardened sub-block whose views a top would time.

**RTL freeze.** The RTL is frozen at commit 135464b, unchanged in run r10.
The outline that 53% utilization gives on the routed design of run r09 is a
core of 2,683.68 x 1,916.46 um and a die of 2,714.40 x 1,946.70 um
(5.284 mm2), derived in [doc/plan.rst](doc/plan.rst), section 12, and run
r10 was laid out on it. A later RTL change needs a reason from a report, a
review finding or a failing test.

The table gives each target against its measured figure. Each figure names the
run (records in [runs/](runs/)) and the commit that produced it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.518 ns (133 MHz) at slow, 1.08 V, 125 C | sign-off setup WNS -1.119 ns, 121 of 21,903 endpoints, TNS -24.2 ns (miss); -3.305 ns in r09 | r10, c2d572c |
| Hold, `func` | 50 ps uncertainty, slow and fast | -0.103 ns slow, -0.155 ns fast, 7 and 62 endpoints, clk to clk_cfg (miss) | r10, c2d572c |
| Hold, `shift` and `capture` | at every corner | shift -0.473 ns (14 to 48 endpoints); capture -2.157 ns (102 to 392 endpoints) (miss) | r10, c2d572c |
| Configuration clock | 15.036 ns, divided, synchronous | sign-off `sdc`, `constrained`, `exceptions` and `crossings` pass | r10, c2d572c |
| Scan shift | 40 ns, four groups 2.5 ns apart | shift setup met; stagger 2.084, 2.323 and 2.519 ns between groups against the own limit of 1.25 ns | r10, c2d572c |
| Port budgets | pattern 3.8, pixels 3.0, through bus 3.4, AXI4-Lite 6.0, scan 16 ns | sign-off `sdc` 30 of 30 and `constrained` 26 of 26 pass | r10, c2d572c |
| Scan groups | each under 30% of scan flops | 25.1%, 27.1%, 25.5%, 22.3% of 10,014 | r10, c2d572c |
| Chains | balanced, none crosses a group | 16 chains, none crosses; equal within each group, 558 to 679 across groups (miss); shift simulation through all 16 on the final netlist passes | r10, c2d572c |
| Outline | 1.4:1, long side east-west, 53% | core 2,683.68 x 1,916.46 um (1.400), 53.8% routed (limit +2 points) | r10, c2d572c |
| Clock trees | skew 0.752 ns a group, clk_cfg within 0.150 ns of clk, SRAM lead 0.3 to 0.8 ns, scan subtrees within 0.150 ns | group skews 1.015, 0.360, 0.583, 0.684 ns; clk_cfg +0.466 ns in group 3; 9 of 14 SRAM leads in the window; scan subtrees spread 1.589 ns (miss) | r10, c2d572c |
| Routing | Metal1 to Metal5, clean | zero global-route overflow; 47 router violations and 6 shorts left at the die table's lane clock roots (miss) | r10, c2d572c |
| Layout and decks | DRC, LVS, antenna clean | LVS: 5 shorts from the router (miss); antenna: 37 nets over the ratio, worst 582.40 against 200 (miss); DRC: 4 Metal2 and 1 Metal3 spacing markers at the router's leftovers and 64 off-grid supply tap edges (miss) | r10, c2d572c |
| Pin edges and layers | as the plan, signals Metal1 to Metal5 | floorplan check passes on the final database | r10, c2d572c |
| Supply taps | five per rail on TopMetal2, north and south | 5 and 5 per rail; sign-off `grid` 7 of 7 | r10, c2d572c |
| Static IR drop | 1.6% at the workload (2% at 1.25 x power) | functional workload: worst 0.77% (9.20 mV on VDD), sign-off `ir` passes; shift workload: 53.57 mW, worst 0.243% (2.92 mV on VSS), passes | r10, c2d572c |
| Hold buffers | under 10% of cell area | 1.35% (1,182 cells, 19,302 of 1,431,150 um2) | r10, c2d572c |
| Throughput | `row_overhead_cycles` <= 0 | 0 on the workload; stacked rows that do not line up 6 to 23 over (miss) | r10, c2d572c |
| Size | about 32,000 placed cells | 84,573 placed (miss); sign-off `size` on the synthesised logic passes | r10, c2d572c |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 13 of 13 sign-off items; 98.9% and 98.2%; 27 of 30 and 16 of 20 | r10, c2d572c |
| Gate level | every bench run on the final netlist | all runs pass on the synthesised and the final netlist, from three random starts and from all ones | r10, c2d572c |
| RTL to netlist | proof of every register | `rtl` proof complete; `equiv` passes | r10, c2d572c |
| Four-state reset | no control output unknown after reset | `X RESET PASS` | CI, c2d572c |
| Sign-off | SIGNOFF PASS at every corner in every mode | SIGNOFF FAIL in a whole run: 20 checks passed; drc failed; routing, antenna, lvs, slack, clocks and electrical open; gatesim and rtl passed every own item but failed on stale pending rows, since removed | r10, c2d572c |

The misses stand in [signoff/pending](signoff/pending). Run records are in
[runs/runs.rst](runs/runs.rst), and the verification results in
[doc/verification.rst](doc/verification.rst).

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only its SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing, GDS, hand-off views and the own flow checks |
| KLayout (`$PYTHON_EXE` with the `klayout` module) | the GDS merge of the flow and the layer density script |
| Verilator | the testbench under `signoff`, and the scan shift simulation |
| Icarus Verilog | the four-state reset check |
| Xvfb (`xvfb-run`) | the layout picture |
| Python 3 with NumPy | the reference model and case generator |
| `$PDK_ROOT/ihp-sg13g2` | the IHP SG13G2 kit, standard cells and SRAM macros |

## Commands

| Command | What it does |
|---|---|
| `make signoff` | rebuilds everything from a clean checkout: the flow to GDS, the four-state check, the hand-off views, the own checks on the routed design, then `signoff run` on the functional workload and again on the shift workload's static IR; fails at the end if any of them failed |
| `make test` | lock, design and bench checks with the testbench on RTL (`make bench`) |
| `make cases` | rebuilds `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages into `build/flow/` |
| `make views` | the hand-off views (GDS, layer densities, LEF with antenna areas, netlists, pins, chains, SDC per mode, SPEF per corner and Liberty per mode and corner) into `build/flow/views/` |
| `make eco ECO_VARIANT=NAME` | the post-route repair stage on the routed database: every mode on extracted parasitics, incremental routing of the changed nets, and that variant's final database and GDS |
| `make final_checks` | the own checks on the routed design: floorplan and utilization, placed checks, scan groups and chains, scan shift simulation on the final netlist, clock trees at both corners, layer density, read-back of the views against the flat block, and every bad input |
| `make ci` | what CI runs (`.ci/run`, which turns timing-driven global placement off to keep CI near 20 minutes): bench, coverage and mutants beside the flow through global placement, then the placed checks, floorplan check, scan group check, scan shift simulation and early sign-off |
| `make -f flow/Makefile check_cases` | runs the flow checks on inputs that each must fail (needs the clock-tree database) |
| `make x_reset`, `make x_reset_case` | the four-state reset check on the RTL and on its bad input |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by these commands.
