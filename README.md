# Limestone-DSE

Limestone-DSE is the die-stamping engine of a panel-level direct-imaging
rasterizer. It stamps one rasterized die pattern at every die site of a
reconstituted panel, moving each stamp by the die's measured subpixel shift
and rotating it by up to 1 mrad as three shears. Pixels are 4-bit gray, eight
per cycle at 133 MHz. The block is one flat hardened level in IHP SG13G2 with
14 SRAM macros: a four-macro pattern cache, an eight-row line-buffer ring and
two output row buffers.

![Routed layout of run r09](runs/r09_routed.png)

*Routed layout of run r09 (commit 8195870): pattern cache at the north-west, line-buffer ring at the south-west, output rows at the east edge.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**: no SIGNOFF PASS exists. The first full pass
(run r09) took the committed design from synthesis through scan insertion,
clock trees, global and detailed routing to GDS, and ran
`signoff run signoff/limestone.toml` in the `func`, `shift` and `capture`
modes at the slow, typical and fast corners, with the functional workload's
static IR. Every check of that run ended except `drc` (with `levels`,
`goals`, `faults` and `record` after it): one part of the kit's deck was
still running after 70 minutes when this state was committed, so the run has
no verdict, and the layout's DRC result is open. The shift workload's static IR, the `limestone-shift` variant of
the same configuration, could not measure, because the `scan` run fails on
the final netlist. Every miss stands in [signoff/pending](signoff/pending)
with its figure, and the run's record is
[runs/r09_first_full_pass.rst](runs/r09_first_full_pass.rst).

The design is flat, so flat timing across a hierarchy does not apply: it has
no hardened sub-block whose views a top would time.

**RTL freeze.** The RTL is frozen at commit 135464b. The outline that 53%
utilization gives on the routed design of run r09 is a core of
2,683.68 x 1,916.46 um and a die of 2,714.40 x 1,946.70 um (5.284 mm2),
derived in [doc/plan.rst](doc/plan.rst), section 12. A later RTL change needs
a reason from a report, a review finding or a failing test.

The table gives each target against its measured figure. Each figure names the
run (records in [runs/](runs/)) and the commit that produced it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.518 ns (133 MHz) at slow, 1.08 V, 125 C | sign-off setup WNS -3.305 ns, 392 of 21,347 endpoints, on nets that detailed routing detoured (miss); +0.052 ns at global route | r09, 8195870 |
| Hold, `func` | 50 ps uncertainty, slow and fast | -0.337 ns slow, -0.194 ns fast, 4 and 25 endpoints (miss) | r09, 8195870 |
| Hold, `shift` and `capture` | at every corner | shift -0.203 ns (7 to 14 endpoints); capture -0.855 ns (394 to 706 endpoints) (miss) | r09, 8195870 |
| Configuration clock | 15.036 ns, divided, synchronous | sign-off `sdc`, `constrained`, `exceptions` and `crossings` pass | r09, 8195870 |
| Scan shift | 40 ns, four groups 2.5 ns apart | shift setup met; stagger 1.140 and 0.673 ns between groups 0/1 and 2/3 against the own limit of 1.25 ns (miss) | r09, 8195870 |
| Port budgets | pattern 3.8, pixels 3.0, through bus 3.4, AXI4-Lite 6.0, scan 16 ns | sign-off `sdc` 30 of 30 and `constrained` 26 of 26 pass | r09, 8195870 |
| Scan groups | each under 30% of scan flops | 25.3%, 27.3%, 25.5%, 21.9% of 9,733 | r09, 8195870 |
| Chains | balanced, none crosses a group | 16 chains, none crosses; equal within each group, 532 to 665 across groups (miss); shift simulation through all 16 on the final netlist passes | r09, 8195870 |
| Outline | 1.4:1, long side east-west, 53% | core 2,608.80 x 1,863.54 um (1.400), 56.1% routed (miss); derived outline for 53%: core 2,683.68 x 1,916.46 um | r09, 8195870 |
| Clock trees | skew 0.752 ns a group, clk_cfg within 0.150 ns of clk, SRAM lead 0.3 to 0.8 ns | group skews 0.717, 0.455, 0.988, 0.716 ns; clk_cfg +0.357 ns in group 3; 6 of 14 SRAM leads in the window (miss) | r09, 8195870 |
| Routing | Metal1 to Metal5, clean | zero global-route overflow; 54 router violations and 5 shorts left (miss) | r09, 8195870 |
| Layout and decks | DRC, LVS, antenna clean | LVS: 4 shorts from the router (miss); antenna: 40 nets over the ratio, worst 253.63 against 200 (miss); DRC: not finished | r09, 8195870 |
| Pin edges and layers | as the plan, signals Metal1 to Metal5 | floorplan check passes on the final database | r09, 8195870 |
| Supply taps | five per rail on TopMetal2, north and south | 5 and 5 per rail; sign-off `grid` 7 of 7 | r09, 8195870 |
| Static IR drop | 1.6% at the workload (2% at 1.25 x power) | functional workload: worst drop 0.72% on VDD and on VSS (8.66 mV), sign-off `ir` passes; shift workload: not measured, the scan run fails on the final netlist (miss) | r09, 8195870 |
| Hold buffers | under 10% of cell area | 0.75% (640 cells, 10,480 of 1,390,262 um2) | r09, 8195870 |
| Throughput | `row_overhead_cycles` <= 0 | 0 on the workload; stacked rows that do not line up 6 to 23 over (miss) | r09, 8195870 |
| Size | about 32,000 placed cells | 82,743 placed (miss); sign-off `size` on the synthesised logic passes | r09, 8195870 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 13 of 13 sign-off items; 98.9% and 98.2%; 27 of 30 and 16 of 20 | r09, 8195870 |
| Gate level | every bench run on the final netlist | 17 of 18 pass; the scan run fails after capture (miss) | r09, 8195870 |
| Four-state reset | no control output unknown after reset | `X RESET PASS` | r09, 8195870 |
| Sign-off | SIGNOFF PASS at every corner in every mode | no verdict: 17 checks passed, 10 failed (structure and crossings pass once the configuration declares the unread inputs and related clocks), drc and the four project checks after it not finished | r09, 8195870 |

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
| `make views` | the hand-off views (LEF, netlists, pins, chains, SDC, SPEF and Liberty per mode and corner) into `build/flow/views/` |
| `make final_checks` | the own checks on the routed design: floorplan and utilization, placed checks, scan groups and chains, scan shift simulation on the final netlist, clock trees at both corners, layer density, and every bad input |
| `make ci` | what CI runs (`.ci/run`): bench, coverage and mutants beside the flow through global placement, then the placed checks, floorplan check, scan group check, scan shift simulation and early sign-off |
| `make -f flow/Makefile check_cases` | runs the flow checks on inputs that each must fail (needs the clock-tree database) |
| `make x_reset`, `make x_reset_case` | the four-state reset check on the RTL and on its bad input |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by these commands.
