# Limestone-DSE

Limestone-DSE is the die-stamping engine of a panel-level direct-imaging
rasterizer. It stamps one rasterized die pattern at every die site of a
reconstituted panel, moving each stamp by the die's measured subpixel shift
and rotating it by up to 1 mrad as three shears. Pixels are 4-bit gray, eight
per cycle at 133 MHz. The block is one flat hardened level in IHP SG13G2 with
14 SRAM macros: a four-macro pattern cache, an eight-row line-buffer ring and
two output row buffers.

![Placed layout of run r04](runs/r04_placed.png)

*Placed layout of run r04 (commit cdeb119): pattern cache at the north-west, line-buffer ring at the south-west, output rows at the east edge.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. It is placed at full size on its designed
floorplan with scan chains stitched. Clock trees, routing, GDS and a whole
`signoff` run have not been done yet, so no SIGNOFF PASS exists. Open items
stand in [signoff/pending](signoff/pending) and in the table below. The design
is flat, so flat timing across a hierarchy does not apply. A trial of the
clock-tree and routing settings on an earlier placement, without scan chains,
reached zero global-route overflow with setup WNS -0.397 ns and hold buffers
at 1.3% of the cell area ([record r06](runs/r06_clock_tree_global_route.rst)).

The table gives each target against its measured figure. Each figure names the
run (records in [runs/](runs/)) and the commit that produced it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.518 ns (133 MHz) at slow, 1.08 V, 125 C | setup WNS -0.241 ns, TNS -2.76 ns after detailed placement, ideal clocks, scan and clock gates in, 5% derates, 3% uncertainty (within 5% of the period) | r04, cdeb119 |
| Hold | 50 ps uncertainty, slow and fast | -0.371 ns at the SRAM inputs with ideal clocks; hold repair not run | r04, cdeb119 |
| Configuration clock | 15.036 ns, divided, synchronous | constrained, sign-off `sdc` 30 of 30 (early run) | r04, cdeb119 |
| Scan shift | 40 ns, four groups 2.5 ns apart | constrained in `shift`; timing not run | r04, cdeb119 |
| Port budgets | pattern 3.8, pixels 3.0, through bus 3.4, AXI4-Lite 6.0, scan 16 ns | sign-off `sdc` and `constrained` pass (early run); slack not run | r04, cdeb119 |
| Scan groups | each under 30% of scan flops | 25.4%, 27.3%, 25.5%, 21.9% | r04, cdeb119 |
| Chains | balanced, none crosses a group | 16 chains, none crosses; equal within each group, 533 to 665 across groups (miss) | r04, cdeb119 |
| Outline | 1.4:1, long side east-west, 53% | core 2,608.80 x 1,863.54 um (1.400), 53.1% placed | r04, cdeb119 |
| Pin edges and layers | as the plan, signals Metal1 to Metal5 | floorplan check passes | r04, cdeb119 |
| Supply taps | five per rail on TopMetal2, north and south | 5 and 5 per rail | r04, cdeb119 |
| Static IR drop | 2% at 1.25 x power (1.6% at the workload) | not run; estimate 0.5% (plan, section 11.3) | none |
| Hold buffers | under 10% of cell area | not run | none |
| Throughput | `row_overhead_cycles` <= 0 | 0 on the workload; stacked rows that do not line up 6 to 23 over (miss) | bench, cdeb119 |
| Size | about 32,000 placed cells | 78,983 (miss) | r04, cdeb119 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 9 of 9, 98.9% and 98.2%, 90% and 80% | r04, cdeb119 |
| Four-state reset | no control output unknown after reset | `X RESET PASS` | 135464b |
| Sign-off | SIGNOFF PASS at both corners in every mode | not run | none |

The misses stand in [signoff/pending](signoff/pending). Run records are in
[runs/runs.rst](runs/runs.rst), and the verification results in
[doc/verification.rst](doc/verification.rst).

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only its SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| Verilator | the testbench, under `signoff` |
| Python 3 with NumPy | the reference model and case generator |
| `$PDK_ROOT/ihp-sg13g2` | the IHP SG13G2 kit, standard cells and SRAM macros |

## Commands

| Command | What it does |
|---|---|
| `make test` | lock, design and bench checks with the testbench on RTL (`make bench`) |
| `make cases` | rebuilds `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow/` |
| `make cts`, `make route`, `make finish` | clock tree, routing and the final database and GDS (not yet run through on a committed design) |
| `make ci` | what CI runs (`.ci/run`): bench, coverage and mutants beside the flow through global placement, then the placed checks, floorplan check, scan group check, scan shift simulation and early sign-off |
| `make -f flow/Makefile check_cases` | runs the placed checks on inputs that each must fail |
| `make x_reset`, `make x_reset_case` | the four-state reset check on the RTL and on its bad input |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by these commands.
