# Limestone-DSE

Limestone-DSE is the die-stamping engine of a panel-level direct-imaging
rasterizer. It stamps one rasterized die pattern at every die site of a
reconstituted panel, moving each stamp by the die's measured subpixel shift
and rotating it by up to 1 mrad as three shears. Pixels are 4-bit gray, eight
per cycle at 133 MHz. The block is one flat hardened level in IHP SG13G2 with
14 SRAM macros: a four-macro pattern cache, an eight-row line-buffer ring and
two output row buffers.

![Routed layout of run r18](runs/r18_eco_routed.png)

*Routed layout of run r18 after the post-route repair (commit 63102e3, RTL 7217674): pattern cache at the north-west, line-buffer ring at the south-west, output rows at the south-east.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.0 is commit 3a74e07.** The design is **not signed off**: no
SIGNOFF PASS exists. Run r13 built commit 3a74e07 by `make signoff` in a
fresh clone with an empty build folder, through every stage in one pass
(2 h 06 min from synthesis to GDS at twelve threads), and its final DEF is
byte for byte that of run r12. The release run, `signoff run
signoff/limestone.toml --release`, then judged that database once:

    SIGNOFF FAIL limestone-func (not signed off): 26 passed; failed: slack,
    clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The kit's DRC deck found no marker, LVS found no open or short, the router
ended with no violation, no net is over the antenna ratio, and every check
of function, logic, layout, power and IR passed. Timing is open in every
mode: setup -2.453 ns in `func`, where the pattern-cache BIST compare runs
through size-1 cells on long nets, and hold by up to 0.278 ns, most of it in
`capture`. Clock slew at the typical corner, the electrical limits, the own
clock-tree limits and the throughput bound are missed too. `record` failed
because `runs/signoff.csv` still held run r11's figures, and it now holds
r13's. Every miss stands in [signoff/pending](signoff/pending) with its
figure and the attempts made, the release run's record is
[runs/r13_release.rst](runs/r13_release.rst), and the figures of the
layout are in [runs/r12_fourth_full_pass.rst](runs/r12_fourth_full_pass.rst).

**Latest run, r18 (commit 63102e3, RTL 7217674), not signed off.** The
post-route repair stage ran on run r16's flow database (whose stages were
not run again) and its database was signed off. The stage now extracts the
fast corner as sign-off does (nominal resistance, capacitance x 0.88), since
the kit's minimum factors read `func` hold 0.064 ns better than sign-off on
r16. It gives macro pins that share a tie with register resets a tie of
their own, buffers macro outputs near their capacitance limit, picks SRAM
feeds against the registers that launch into the macro, and runs three
passes, whose later test-mode rounds hold every net with under 3.0 ns of
functional setup slack. Verdict: `SIGNOFF OPEN
limestone-func (not signed off): 28 passed; open: slack, electrical; not
applicable: frozen, rebuilt, levels, faults`, so every miss is on the pending
list, and DRC, LVS and `record` pass. Setup is met in every
mode at every corner (`func` at slow +0.075 ns), and hold in `func` and
`shift` at every corner (`func` at fast +0.037 ns); `capture` hold misses at
the fast corner by 0.017 ns (1 endpoint). One register output is over its
capacitance limit (302.1 fF against 300) and no pin over its slew limit.
The own checks pass on utilization (54.7%), group skews, scan spread and
stagger, and fail on five SRAM clock leads under their window and on
group 3's `clk_cfg` balance at the fast corner. Run r17, the same stage
without the wider guard, had met hold at fast but lost setup to delay cells
stacked on one path by a later capture round. The record is
[runs/r17_fast_corner_pass.rst](runs/r17_fast_corner_pass.rst), and the
target table below is r18's.

The post-route repair stage (`make eco`, or `make signoff
FINAL_VARIANT=eco` to sign off the repaired database) repairs every mode on
the extracted parasitics and routes the changed nets again. Its third
version ran on run r12's routed database and is recorded in
[runs/r12_eco.rst](runs/r12_eco.rst): on that database it took setup from -2.453 to -2.076 ns, met hold in
`func` at every corner and in `shift` and `capture` at slow (-0.088 and
-0.132 ns left at fast), halved the clock slew (315 ps), cut the slew and
capacitance pins to 30 and 16 and buffered all 22 ports, but it raised the
utilization to 55.5%, past the floorplan limit, and its nets routed slower
than the estimates that it repaired on. The kit's DRC deck and LVS passed on the repaired database. It is not part of
release 1.0. On r12's layout the stage, the views and own checks on its
database, and its sign-off ran one after another in work trees of run r12's
folder; run r15 is the first `make signoff` that runs them as one command.

After the release, the RTL no longer declares the 106 flip-flops that the
flow's floorplan removed as unread, nor 12 more that fed only funnel offsets
outside the table rules (the specification, section 12). The layout of
release 1.0 lacks the 106 as well, since the flow removed them, but holds
the other 12. The next layout carries the cleaned RTL.

The design is flat, so flat timing across a hierarchy does not apply: it has
no hardened sub-block whose views a top would time.

**RTL freeze.** Release 1.0 lays out the RTL of commit 41aeee1, the fix of
review finding C-04. The RTL now stands frozen at commit 7217674, the
register cleanup, which runs r14 to r18 lay out (the specification, section
12). The outline is the core of 2,683.68 x 1,916.46 um and die of 2,714.40 x
1,946.70 um (5.284 mm2) derived in [doc/plan.rst](doc/plan.rst), section 12.

The table gives each target against its measured figure from run r18's
repair stage, own checks and sign-off (commit 63102e3, RTL 7217674, on run
r16's flow database; records in [runs/](runs/)).
Figures of the flow and of the own checks come from that run, and those of
the bench from the RTL named. Release 1.0's figures are in its record,
[runs/r13_release.rst](runs/r13_release.rst).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.518 ns (133 MHz) at slow, 1.08 V, 125 C | sign-off setup met in every mode at every corner: `func` WNS +0.075 ns at slow, TNS 0 | r18, 63102e3 |
| Hold, `func` | 50 ps uncertainty, slow and fast | +0.167 ns slow, +0.092 ns typical, +0.037 ns fast | r18, 63102e3 |
| Hold, `shift` and `capture` | at every corner | shift met (+0.047 ns at fast); capture met at slow and typical, -0.017 ns at fast (1 of 20,373 endpoints, from group 3 to group 1) (miss) | r18, 63102e3 |
| Configuration clock | 15.036 ns, divided, synchronous | sign-off `sdc`, `constrained`, `exceptions` and `crossings` pass | r18, 63102e3 |
| Scan shift | 40 ns, four groups 2.5 ns apart | shift setup met; stagger 2.041, 2.082 and 2.044 ns from latest to earliest between groups at slow (own limit 1.25 ns) | r18, 63102e3 |
| Port budgets | pattern 3.8, pixels 3.0, through bus 3.4, AXI4-Lite 6.0, scan 16 ns | sign-off `sdc` 30 of 30 and `constrained` 26 of 26 pass | r18, 63102e3 |
| Scan groups | each under 30% of scan flops | 25.0% each: 2,512, 2,515, 2,515 and 2,516 of 10,058 | r18, 63102e3 |
| Chains | balanced, none crosses a group | 16 chains of 628 or 629 flops, none crosses; shift simulation through all 16 on the final netlist passes | r18, 63102e3 |
| Outline | 1.4:1, long side east-west, 53% | core 2,683.68 x 1,916.46 um (1.400), 54.7% routed (limit +2 points) | r18, 63102e3 |
| Clock trees | skew 0.752 ns a group, clk_cfg within 0.150 ns of clk, SRAM lead 0.3 to 0.8 ns, scan subtrees within 0.150 ns (half at fast) | group skews 0.449, 0.382, 0.454, 0.311 ns (clk_cfg 0.440); clk_cfg +0.023 ns over the block, -0.069 ns in group 3 at slow and -0.123 ns at fast (limit 0.075); scan subtrees spread 0.054 ns; 9 of 14 SRAM leads in the window at slow (line-buffer macros 5 to 7 and output-row macros 0 and 1 at 0.252 to 0.262 ns); sign-off `clocks` 36 of 36, clock slew 131.1 ps at typical (miss on the SRAM leads and group 3 at fast) | r18, 63102e3 |
| Routing | Metal1 to Metal5, clean | zero global-route overflow; 0 router violations; sign-off `routing` 6 of 6 | r18, 63102e3 |
| Layout and decks | DRC, LVS, antenna clean | DRC: 862 rules, no marker (layer density not judged by the deck run); LVS 11 of 11; antenna: no net over the ratio | r18, 63102e3 |
| Pin edges and layers | as the plan, signals Metal1 to Metal5 | floorplan check passes on the final database | r18, 63102e3 |
| Supply taps | five per rail on TopMetal2, north and south | 5 and 5 per rail; sign-off `grid` 7 of 7 | r18, 63102e3 |
| Static IR drop | 1.6% at the workload (2% at 1.25 x power) | functional workload: 172.0 mW, worst 0.76% (9.07 mV), sign-off `ir` passes; shift workload: 53.99 mW, worst 0.24% (2.88 mV), passes | r18, 63102e3 |
| Hold buffers | under 10% of cell area | 2.77% (2,503 cells, 40,809 of 1,475,604 um2) | r18, 63102e3 |
| Electrical | Liberty and SDC limits, a buffer at every port | no slew pin over; 1 capacitance pin over at slow in each mode (a read-data register of pattern-cache macro 1, 302.1 fF against 300); every port buffered (miss) | r18, 63102e3 |
| Throughput | `row_overhead_cycles` <= 0 | 0 on the workload; the edges frame 39 cycles over at row 2, and random frames up to 222 over at stacked seams (miss) | bench, 41aeee1 |
| Size | about 32,000 placed cells | 87,890 instances routed (miss; the plan's size is corrected to the measured 77,253 synthesized cells); sign-off `size` passes (69,202 cells without buffers and ties) | r18, 63102e3 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 13 of 13 sign-off items; 99.2% and 98.5%; 26 of 30 and 18 of 20 | r18, 63102e3 |
| Gate level | every bench run on the final netlist | all runs pass on the synthesised and the final netlist, from three random starts and from all ones (18 of 18) | r18, 63102e3 |
| RTL to netlist | proof of every register | `rtl` proof complete; `equiv` passes | r18, 63102e3 |
| Four-state reset | no control output unknown after reset | `X RESET PASS` | r18, 63102e3 |
| Sign-off | SIGNOFF PASS at every corner in every mode | SIGNOFF OPEN: 28 checks pass, DRC, LVS and record among them; slack (capture hold at fast) and electrical (one capacitance pin) open | r18, 63102e3 |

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
| `make signoff` | rebuilds everything from a clean checkout: the flow to GDS, the four-state check, the hand-off views, the own checks on the routed design, then `signoff run` on the functional workload and again on the shift workload's static IR; fails at the end if any of them failed. The post-route repair runs after the flow, and the views, own checks and sign-off read its database (`FINAL_VARIANT=base` keeps the flow's own) |
| `make test` | lock, design and bench checks with the testbench on RTL (`make bench`) |
| `make cases` | rebuilds `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages into `build/flow/` |
| `make views` | the hand-off views (GDS, layer densities, LEF with antenna areas, netlists, pins, chains, SDC per mode, SPEF per corner and Liberty per mode and corner) into `build/flow/views/` |
| `make eco` | the post-route repair stage on the routed database (variant `eco`): clock nets over the slew limit split, clock edits on the extraction (free against gated registers, `clk_cfg` and scan chains, SRAM feeds against their launching registers), a tie of its own for macro pins that shared one with register resets and a buffer at macro outputs near their capacitance limit, port buffers, every mode repaired on extracted parasitics (the fast corner as sign-off extracts it) with functional setup guarded in the test modes, incremental routing of the changed nets with antenna rounds, two more passes of the same on the extraction of the pass before (`ECO_PASSES`), and the variant's final database and GDS |
| `make final_checks` | the own checks on the routed design: floorplan and utilization, placed checks, scan groups and chains, scan shift simulation on the final netlist, clock trees at both corners, layer density, read-back of the views against the flat block, and every bad input |
| `make ci` | what CI runs (`.ci/run`, which turns timing-driven global placement off to keep CI near 20 minutes): bench, coverage and mutants beside the flow through global placement, then the placed checks, floorplan check, scan group check, scan shift simulation and early sign-off |
| `make -f flow/Makefile check_cases` | runs the flow checks on inputs that each must fail (needs the clock-tree database) |
| `make x_reset`, `make x_reset_case` | the four-state reset check on the RTL and on its bad input |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by these commands.
