# Limestone-DSE

Limestone-DSE is the die-stamping engine of a panel-level direct-imaging
rasterizer. It stamps one rasterized die pattern at every die site of a
reconstituted panel, moving each stamp by the die's measured subpixel shift
and rotating it by up to 1 mrad as three shears. Pixels are 4-bit gray, eight
per cycle at 133 MHz. The block is one flat hardened level in IHP SG13G2 with
14 SRAM macros: a four-macro pattern cache, an eight-row line-buffer ring and
two output row buffers.

![Routed layout of run r32](runs/r32_teco_routed.png)

*Routed layout of run r32 after the post-route repair and the timing ECO (RTL 2d47264, signed off; see the status): pattern cache at the north-west, line-buffer ring at the south-west, output rows at the south-east. The earlier signed-off layout of run r27 (RTL 7217674) is [runs/r26_teco_routed.png](runs/r26_teco_routed.png), which r27 rebuilt byte for byte.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.0 is commit 3a74e07**, which is **not signed off**: its
release run read SIGNOFF FAIL. RTL 2d47264, which has the merge's hold,
was signed off by run r32 (below) with the constraints of its time; r32 is
not a release. **The current commit is not signed off**:
since r32 the shift and capture constraints time `scan_en` and the RTL
paces rows without an owned window (below), and no layout has been built or
signed off with them. Run r13 built commit 3a74e07 by `make signoff` in a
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

**Latest layout, r32 (RTL 2d47264, the merge's hold): SIGNOFF PASS
limestone-func and SIGNOFF PASS limestone-shift.** Run r32 built every
stage from an empty build folder at twelve threads (flow GDS at 1 h 06,
repair stage 2 h 40, timing ECO 3 h 57), then the record runs (commit
f7d8c2a) and `make signoff`. The clone started at commit cac7828 and moved
to 1557c6f once the repair stage had ended; the commits between them change
the timing ECO, the `make signoff` target and documents, none an input of
the stages before the ECO, whose stamps stood. The shift configuration
read

    SIGNOFF PASS limestone-shift: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

and the functional one

    SIGNOFF PASS limestone-func: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

with DRC 3 of 3 (no marker), LVS 11 of 11, `slack` 45 of 45 and `electrical`
28 of 28 in both.

In that `make signoff` the two sign-off runs ran side by side with the own
checks, and the kernel stopped the functional run for want of memory
twenty minutes in; it ran again on its own with the same command on the
same database. `make signoff` now runs them one after another. Every own
check passed, the scan subtrees' spread among them (0.127 ns at slow, limit
0.150; 0.060 ns at fast, limit 0.075). The timing ECO now buffers load pins
over their slew limit on its extraction and takes a round only with no
electrical violator (commit fb637ff, the specification, section 11.7),
which mended the one pin that failed run r28's sign-off, line-buffer
macro 3's `A_MEN` (0.657 ns against 0.5952 ns). Record
[runs/r32_clean_signoff.rst](runs/r32_clean_signoff.rst); the target
table below is r32's.

**Since r32 (not laid out).** The shift and capture constraints no longer
hold `scan_en` by case analysis. Shift times it against `clk_scan3` with
the tester's 16 ns, and capture against every group clock with 23.5 ns (16
ns after group 3's last shift edge), so setup and hold are checked at all
10,327 scan-enable pins; the integration notes, section 4.1, give its
switching window (review finding S-01). On run r35, r32's RTL rebuilt by the
flow without the ECO, capture hold at fast reads -0.036 ns at 2 pins and
every other `scan_en` check passes; the repair stage's hold rounds, which
load the same constraints, mend such pins. `runs/signoff.csv` holds r32's
record, which counts fewer timed and excepted endpoints than the new
constraints give, so `record` will flag it until the next layout's record
runs. The specification and interface notes were corrected against the RTL
(record of run r34).

**Rows without an owned window (RTL of this commit, not laid out).** The
stream used to play rows without an owned window in 256 cycles ahead of
pass two, and the merge's hold gathered the excess of their ring rows onto
the next owned row (run r33: 436 cycles after four trimmed rows in a stacked
overlap, 268 to 273 after streets and trimmed rows). Pass one now passes
ring rows that no owned row reads without writing them, and a row without an
owned window that an owned row follows now follows pass two (the
specification, sections 5.2 and 5.3, review finding H-01). Four frames of
the kind joined the testbench, and every row of the six is held to the
larger of 256 + 8n and the model's pace; the testbench fails on the RTL
before the change on four of them. The bench passes 14 of 14, coverage and
mutants hold their figures, and the workload figure stays 0 (record of run
r36). Gate level, equivalence, timing and layout of the change have not
run.

Runs r28 to r31 led there: r28 (commit 45ef8c1) was the first layout of
the hold and failed `electrical` on that pin, with the scan subtrees
spread 0.135 ns at fast; r29 and r30 ran the timing ECO's scan chain
trials at both corners on r28's repaired database; r31 probed the slew
step on r30's result (records in [runs/](runs/)).

**Earlier signed-off layout, r27 (commit 9119838, RTL 7217674): `SIGNOFF PASS
limestone-func` and `SIGNOFF PASS limestone-shift` from one `make signoff`
in a fresh clone with an empty build folder** (4 h 55 min at twelve
threads; record [runs/r27_clean_signoff.rst](runs/r27_clean_signoff.rst)).
It lays out the RTL before the merge's hold, whose rows after a growing
pass-two row ran up to 176 cycles over the throughput bound.

Run r26 (commit 03f0e4a) was the first `SIGNOFF PASS`, on the flow and
repair results of runs r19 and r20 (record
[runs/r21_r26_timing_eco.rst](runs/r21_r26_timing_eco.rst)).

**The merge's hold (RTL 2d47264).** The merge holds each row's end marker
until 250 cycles after the row's first word, so that the pixel stream
starts every row a fixed distance after its pass-two start (the
specification, sections 5.3 and 6.2, review finding C-09). The rows whose
pass-two words grow over the row before, which ran up to 176 cycles over
the throughput bound (edges row 2: 319 cycles against 280), now meet it.
The change adds nine flip-flops (10,067), and ten flip-flops change scan
group to keep the chains within one (run r28: 2,516, 2,517, 2,518 and
2,516 a group, chains of 629 or 630). The bench passes 10 of 10 runs, and
the mutants and coverage hold their figures. The design review of the hold
found two kinds of row that still miss the bound, one of them made worse
by it (review findings H-01 and H-02), and they stand with the pace-limited
overlaps in the pending throughput row.

**Run r20 (commit 2551a20), not signed off**: `SIGNOFF FAIL
limestone-func`, setup in `func` at slow -0.425 ns and group 3's `clk_cfg`
balance at fast -0.083 ns (record
[runs/r19_hold_mend_feeds.rst](runs/r19_hold_mend_feeds.rst)).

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
review finding C-04. Runs r14 to r27 lay out the register cleanup of commit
7217674. The RTL now stands frozen at commit 2d47264, the merge's hold,
which runs r28 to r32 lay out (the specification, section 12). The outline is
the core of 2,683.68 x 1,916.46 um and die of 2,714.40 x 1,946.70 um
(5.284 mm2) derived in [doc/plan.rst](doc/plan.rst), section 12.

The table gives each target against its measured figure from run r32
(RTL 2d47264, from an empty build folder, `make signoff` at commit f7d8c2a;
record [runs/r32_clean_signoff.rst](runs/r32_clean_signoff.rst)). Figures of
the flow, the own checks and sign-off come from that run, and those of the
bench from the RTL named. Run r32's timing of `shift` and `capture` held
`scan_en` constant; the constraints of the current commit time it, and its
row below gives the rebuilt flow database's figures, not a signed-off
layout's. Release 1.0's figures are in its record,
[runs/r13_release.rst](runs/r13_release.rst).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.518 ns (133 MHz) at slow, 1.08 V, 125 C | `func` at slow +0.112 ns (`_267185_` to `u_hshear1.ring_write_data[10]`), +1.710 ns at typical, +2.337 ns at fast; met in `shift` and `capture` at every corner (+2.802 and +12.602 ns at slow) | r32, f7d8c2a |
| Hold, `func` | 50 ps uncertainty, slow and fast | +0.169 ns slow, +0.105 ns typical, +0.050 ns fast | r32, f7d8c2a |
| Hold, `shift` and `capture` | at every corner | met at every corner: +0.050 ns in both at fast | r32, f7d8c2a |
| Scan enable | 16 ns budget in shift and capture, setup and hold at every scan-enable pin | not yet laid out with the new constraints; on run r35 (r32's RTL rebuilt by the flow without the ECO), setup +4.364 / +9.632 ns in `shift` and +6.664 / +11.888 ns in `capture` at slow / fast, hold +0.547 ns in `shift` at fast and -0.036 ns in `capture` at fast (2 pins) | r35, flow database, not signed off |
| Configuration clock | 15.036 ns, divided, synchronous | sign-off `sdc`, `constrained`, `exceptions` and `crossings` pass | r32, f7d8c2a |
| Scan shift | 40 ns, four groups 2.5 ns apart | shift setup met; stagger 2.061, 2.175 and 1.708 ns from latest to earliest between groups at slow (own limit 1.25 ns) | r32, f7d8c2a |
| Port budgets | pattern 3.8, pixels 3.0, through bus 3.4, AXI4-Lite 6.0, scan 16 ns | sign-off `sdc` 30 of 30 and `constrained` 26 of 26 pass | r32, f7d8c2a |
| Scan groups | each under 30% of scan flops | 25.0% each: 2,516, 2,517, 2,518 and 2,516 of 10,067 | r32, f7d8c2a |
| Chains | balanced, none crosses a group | 16 chains of 629 or 630 flops, none crosses; shift simulation through all 16 on the final netlist passes | r32, f7d8c2a |
| Outline | 1.4:1, long side east-west, 53% | core 2,683.68 x 1,916.46 um (1.400), 54.5% routed (limit +2 points) | r32, f7d8c2a |
| Clock trees | skew 0.752 ns a group, clk_cfg within 0.150 ns of clk, SRAM lead 0.3 to 0.8 ns, scan subtrees within 0.150 ns (half at fast) | group skews 0.589, 0.269, 0.730, 0.320 ns at slow (clk_cfg 0.266); clk_cfg +0.108 ns in group 3 and +0.059 ns over the block at slow, -0.023 and -0.025 ns at fast (limit 0.075); all 14 SRAM leads in the window, 0.386 to 0.596 ns at slow and 0.159 to 0.266 ns at fast; scan subtrees spread 0.127 ns at slow and 0.060 ns at fast; sign-off `clocks` 36 of 36 | r32, f7d8c2a |
| Routing | Metal1 to Metal5, clean | zero global-route overflow; 0 router violations; sign-off `routing` passes | r32, f7d8c2a |
| Layout and decks | DRC, LVS, antenna clean | DRC 3 of 3, no marker (layer density not judged by the deck run); LVS 11 of 11; antenna: no net over the ratio | r32, f7d8c2a |
| Pin edges and layers | as the plan, signals Metal1 to Metal5 | floorplan check passes on the final database | r32, f7d8c2a |
| Supply taps | five per rail on TopMetal2, north and south | 5 and 5 per rail; sign-off `grid` 7 of 7 | r32, f7d8c2a |
| Static IR drop | 1.6% at the workload (2% at 1.25 x power) | functional workload: 171.79 mW, worst 0.77% (9.23 mV), passes; shift workload: 53.76 mW, worst 0.24% (2.86 mV), passes | r32, f7d8c2a |
| Hold buffers | under 10% of cell area | 2.48% (36,397 of 1,468,485 um2) | r32, f7d8c2a |
| Electrical | Liberty and SDC limits, a buffer at every port | sign-off `electrical` 28 of 28; every port buffered | r32, f7d8c2a |
| Throughput | `row_overhead_cycles` <= 0, and 256 + 8 cycles a segment on every row | 0 on the workload; every frame of the bench meets 256 + 8n or the model's pace for the row; misses: rows without an owned window that follow pass two where their ring rows take more than 256 cycles (trim_stack rows 12 to 15: 289 to 292 against 256, within the stacked overlap's pace of 301), pass two waiting for the table walk (walk_gap4 276 against 272, a random frame of seed 901 295 against 288, and by the specification, section 6.2, at most max(339, pace + 81) cycles where owned windows do not overlap; 339 measured for the first row of a full-width die in entry 15 after rows whose last segment is in entry 14), pace-limited overlaps (wide_stack 292 against 264), rows where owned windows overlap (by the specification, section 6.2, max(256, M + 2): 518 against 272 where two entries own the whole row; no bench frame) | bench r37 (RTL of this commit) |
| Size | about 32,000 placed cells | 86,949 placed cells (miss; the plan's size is corrected to the measured synthesized cells); sign-off `size` passes (68,672 cells without buffers and ties) | r32, f7d8c2a |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 14 of 14 sign-off items; 99.2% and 98.5%; 26 of 30 and 18 of 20 | r32, f7d8c2a |
| Gate level | every bench run on the final netlist | sign-off `gatesim` 20 of 20: every run passes on the synthesised and the final netlist, from three random starts and from all ones | r32, f7d8c2a |
| RTL to netlist | proof of every register | `rtl` 6 of 6; `equiv` 6 of 6 | r32, f7d8c2a |
| Four-state reset | no control output unknown after reset | `X RESET PASS` | r32, f7d8c2a |
| Sign-off | SIGNOFF PASS at every corner in every mode | `SIGNOFF PASS limestone-func`, 30 passed; `SIGNOFF PASS limestone-shift`, 30 passed (the functional run repeated on its own after the kernel stopped it for want of memory, see the status) | r32, f7d8c2a |

The misses that remain (throughput and size) stand in
[signoff/pending](signoff/pending). Run records are in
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
| `make signoff` | rebuilds everything from a clean checkout: the flow to GDS, the four-state check, the hand-off views, the own checks on the routed design, then `signoff run` on the functional workload and again, in full, on the shift workload (`limestone-shift`, whose power and static IR differ), one after another (side by side they ran out of memory on run r32); fails at the end if any of them failed. The post-route repair and the timing ECO run after the flow, each again only when the content of its inputs has changed, and the views, own checks and sign-off read the timing ECO's database (`FINAL_VARIANT=eco` takes the repair stage's, `FINAL_VARIANT=base` the flow's own) |
| `make test` | lock, design and bench checks with the testbench on RTL (`make bench`) |
| `make cases` | rebuilds `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages into `build/flow/` |
| `make views` | the hand-off views (GDS, layer densities, LEF with antenna areas, netlists, pins, chains, SDC per mode, SPEF per corner and Liberty per mode and corner) into `build/flow/views/` |
| `make eco` | the post-route repair stage on the routed database (variant `eco`): clock nets over the slew limit split, clock edits on the extraction (free against gated registers, `clk_cfg` and scan chains with the `clk_cfg` chain's last buffer picked against both corners, SRAM feeds against their launching registers, from a higher tree net through a buffer of their own where no nearby net serves), a tie of its own for macro pins that shared one with register resets and a buffer at macro outputs and at standard-cell outputs near their capacitance limit, port buffers, every mode repaired on extracted parasitics (the fast corner at sign-off's factors, but extracted in one session with the slow one, which leaves its capacitance about 10% low; the specification, section 11.7) with functional setup guarded in the test modes and a delay cell of its own at each hold endpoint that the resizer leaves, incremental routing of the changed nets with antenna rounds, two more passes of the same on the extraction of the pass before (`ECO_PASSES`), and the variant's final database and GDS |
| `make teco` | the timing ECO (`flow/teco.tcl`, variant `teco`) on the repair stage's routed database: each round extracts it one corner a session and measures every mode at both corners, and ends at the first round that meets setup and hold with no electrical violator; before the first round the `clk_cfg` delay chain takes the timed trial edit that best improves the clock-tree check's balances at both corners, and the scan clock chains the combination that best holds the scan subtrees' spread at both corners (repeated on each round while their margin is missed); load pins over their slew limit on a round's extraction get a buffer beside them (`flow/teco_slew.tcl`); each round repairs on the extraction with the repair stage's own sessions and routes what changed (at most three, `TECO_ROUNDS`); the best round's database, final report and GDS |
| `make final_checks` | the own checks on the routed design: floorplan and utilization, placed checks, scan groups and chains, scan shift simulation on the final netlist, clock trees at both corners, layer density, read-back of the views against the flat block, and every bad input |
| `make ci` | what CI runs (`.ci/run`, which turns timing-driven global placement off to keep CI near 20 minutes): bench, coverage and mutants beside the flow through global placement, then the placed checks, floorplan check, scan group check, scan shift simulation and early sign-off |
| `make -f flow/Makefile check_cases` | runs the flow checks on inputs that each must fail (needs the clock-tree database) |
| `make x_reset`, `make x_reset_case` | the four-state reset check on the RTL and on its bad input |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by these commands.
