.. ==========================================================================
.. integration.rst  Limestone-DSE datasheet for chip integration
.. ==========================================================================

=======================================
Limestone-DSE chip integration notes
=======================================

1. Block
========

Limestone-DSE is one die-stamping engine of the rasterizer ASIC, delivered as
one flat hard macro in IHP SG13G2 with 14 SRAM macros inside. The die is
2,714.40 x 1,946.70 um (specification, section 12). Signals use Metal1 to
Metal5, the supply grid uses TopMetal1 and TopMetal2, and the block carries
no metal fill. Each figure in these notes names the run that it comes from.
The current RTL (commit 80d6e3b), with the constraints that time
``scan_en``, is laid out by run r38 (record ``runs/r38_walk_layout.rst``),
which reads SIGNOFF PASS in its functional and its shift configuration,
every mode at every corner, and whose views ``make signoff`` built and
read back in three modes at three corners. The signed-off layout before it is run r32 (RTL 2d47264,
record ``runs/r32_clean_signoff.rst``). Tables that name run r26 come
from the layout of RTL 7217674 on the same floorplan, and the floorplan
check passes on r38's final database, so its pins and supply taps stand
where r26's do. Release 1.0 (commit 3a74e07, run r13) is the layout of run
r12, whose figures stand in the records of runs r12 and r13. Where a table
of the views folder is not transcribed here, the text says so.

The pins stand on the edges that the data flow gives them, as listed below.
Pins are placed at the floorplan; the edges and counts below are those of
run r26's pin table.

================================ ======= =========================================
Interface                        Edge    Pins (run r26)
================================ ======= =========================================
Through bus in (``xbus_i``)      west    128 on Metal3
Through bus out (``xbus_o``)     east    128 on Metal3
Pixel stream (``pix_*``)         east    36 on Metal3
Pattern stream (``pat_*``)       north   68 on Metal2
AXI4-Lite, clocks, resets, test  south   155 on Metal2
Supply (``VDD``, ``VSS``)        north,  ten taps each on TopMetal2 (section 9.1)
                                 south
================================ ======= =========================================

``limestone_pins.tsv`` (section 11) gives the layer, centre, edge, clock and
budget of every pin.

2. Clocks
=========

The block has six clock pins. Each clock is distributed inside the block
from its pin, and the timing models carry the insertion delay in their arcs.

=============== ========= ============== ==========================================
Clock           Period    Modes          Waveform
=============== ========= ============== ==========================================
``clk``         7.518 ns  func           rises at 0
``clk_cfg``     15.036 ns func           divided from ``clk`` by two, rising on
                                         every second rising edge of ``clk``
``clk_scan0``   40.0 ns   shift, capture rises at 0
``clk_scan1``   40.0 ns   shift, capture rises at 2.5 ns in shift, 0 in capture
``clk_scan2``   40.0 ns   shift, capture rises at 5.0 ns in shift, 0 in capture
``clk_scan3``   40.0 ns   shift, capture rises at 7.5 ns in shift, 0 in capture
=============== ========= ============== ==========================================

``clk_cfg`` is divided from ``clk`` outside the block and must keep its phase
to it. Every path between the two clocks is timed single-cycle on ``clk``
without a synchronizer, and the block's constraints allow 0.2 ns of skew
between the two pins in setup and in hold. The chip must keep the edge of
``clk_cfg`` at its pin within 0.2 ns of the coincident edge of ``clk``.

The scan clocks are driven by the tester. In shift their rising edges are
2.5 ns apart in group order, and in capture they are aligned. Between any two
scan clock pins the chip and the tester together must keep the skew against
these offsets within 0.2 ns. The capture constraints add that 0.2 ns to the
uncertainty of every path between two groups. In shift no chain crosses a
group and paths between groups are bounded to 30 ns, which leaves the same
0.2 ns with margin.

The chip's clock tree must allow for the latency of each clock from its pin
to its registers, and the port budgets of section 7 count from its mean. The
readback writes the arrival at each budget's reference register, the
register nearest that mean, for every mode and corner
(``readback/flat/MODE_CORNER.tsv``, rows ``reference``). The arrivals on the
final database of run r26 are in its views folder and are not transcribed
here.

3. Resets
=========

Each clock domain has its own active-low reset pin, which enters a two-flop
synchronizer of that domain. A reset must be held low for at least four
cycles of its clock with the clock running. The two resets are independent,
and each alone does the following (specification, section 8).

=============== ==============================================================
Reset           Effect alone
=============== ==============================================================
``rst_n``       Stops the engine on the third rising ``clk`` edge at which
                the pin is low. ``pat_tready`` and ``pix_tvalid`` keep their
                values up to that edge, and are low from it until two
                ``clk`` cycles after release. A row in progress ends without
                ``pix_tlast``. A BIST run is abandoned and its result
                cleared. The die table and the configuration registers keep
                their values, and ``STATUS.READY`` rises once the output
                buffers are cleared.
``rst_cfg_n``   Returns the configuration registers to their reset values and
                drops any AXI4-Lite transfer. The AXI4-Lite ready and valid
                outputs and ``cfg_irq`` keep their values up to the third
                rising ``clk_cfg`` edge at which the pin is low, and are low
                from it until two ``clk_cfg`` cycles after release. The die
                table and ``BIST_RESULT`` keep their contents, and a running
                frame finishes on the parameters latched at its start.
=============== ==============================================================

The die table has no reset, so the host writes all 16 entries after
power-up and after test mode (section 4.1), with ``VALID`` at 0 in unused
ones. After a core reset alone, the pattern store must offer the next
frame's pattern from its first beat with no beat of the stopped frame ahead
of it, which it does when it takes ``rst_n`` as its reset (specification,
section 4.3). The through bus is never reset.
In test mode both synchronizers are bypassed and the reset pins drive the
registers directly.

In ``func`` the reset pins are bounded to one core period (7.518 ns) from the
pin to every first synchronizer stage, without clock latency, and their hold
is not checked. Liberty has no form for such a bound, so the models time the
resets against their clocks like any input, and the chip must set the bound
itself with a ``set_max_delay -ignore_clock_latency`` to each reset pin.

4. Test
=======

4.1 Protocol
------------

The block has sixteen scan chains, four in each of four groups, with a scan
clock for each group. ``test_mode`` high selects the scan clocks at every
group's clock multiplexer, bypasses the reset synchronizers and holds every
memory disabled. ``scan_en`` high shifts. ``scan_out`` is low while
``test_mode`` is low. The modes are set as follows.

============ ============== ============ ====================================
Mode         ``test_mode``  ``scan_en``  Scan clocks
============ ============== ============ ====================================
Functional   0              0            free (may run or stop)
Shift        1              1            25 MHz, edges 2.5 ns apart by group
Capture      1              0            25 MHz, edges aligned
============ ============== ============ ====================================

Shift runs at 25 MHz. The tester applies ``scan_in`` and samples
``scan_out`` within 16 ns of the edge of the chain's own group clock, counted
at that clock's mean register arrival (section 2). The same 16 ns holds for
every other port in the test modes. The tester's own skew between its data
and the scan clock pins must stay inside that budget, and its clock pin skew
inside the 0.2 ns of section 2.

``scan_en`` changes twice in every pattern. It falls between the last shift
and the capture, and rises between the capture and the next shift. The
capture edge comes one period after the last shift edge of ``clk_scan0``, and
therefore 32.5 ns after the last shift edge of ``clk_scan3``. The first shift
edge of ``clk_scan0`` comes one period after the capture edge. Each change
must lie in the window below, counted like the other budgets from the edge at
the mean register arrival of its clock (section 2).

======== =================================== ====================================
Change   Earliest                            Latest
======== =================================== ====================================
Fall     0 ns after the last shift edge of   16 ns after that edge, which is
         ``clk_scan3``                       16.5 ns before the capture edge
Rise     0 ns after the capture edge of      16 ns after the capture edge, which
         every scan clock                    is 24 ns before the first shift edge
======== =================================== ====================================

An earlier fall would reach the scan-enable pins of group 3 before its last
shift edge, and an earlier rise would reach some pins before the capture
edge. Groups 0 to 2 shift 2.5 ns and more before ``clk_scan3``, so a fall
inside the window always comes after their last shift edges. The shift
constraints time ``scan_en`` against ``clk_scan3`` alone, which checks hold
at group 3's pins against that edge. The capture constraints time it against
all four clocks with 23.5 ns, the 16 ns after ``clk_scan3``'s shift edge
counted from the aligned edge 7.5 ns before it. That checks the fall against
the capture edge, and the rise both at the capture edge and, 7.5 ns more
strictly than its window needs, before the next edge. Setup and hold are
checked in this way at every scan-enable pin of the scan flip-flops and clock
gates, at the slow and the fast corner.

4.2 Chains
----------

The chains below are those of run r38's final database, the layout of the
current RTL, as its views' ``limestone_scan_chains.tsv`` traces them from
``scan_out`` to ``scan_in``; they are the chains that the flow stitched by
placement. Its scan groups hold 2,527, 2,527, 2,528 and 2,528 scan
flip-flops. The scan groups are equalized by clock
assignment in the RTL (specification, section 10.2), and the chains of a
group differ by one flip-flop at most, so every chain holds 631 or 632
flip-flops (10,110 in all). A load takes as many shift cycles as the longest
chain, 632.

========= ==================== =============== ======================
Chains    Ports                Group, clock    Flops
========= ==================== =============== ======================
0 to 3    ``scan_in[3:0]``,    0,              three of 632, one of
          ``scan_out[3:0]``    ``clk_scan0``   631 (chain 3)
4 to 7    ``scan_in[7:4]``,    1,              three of 632, one of
          ``scan_out[7:4]``    ``clk_scan1``   631 (chain 7)
8 to 11   ``scan_in[11:8]``,   2,              632 each
          ``scan_out[11:8]``   ``clk_scan2``
12 to 15  ``scan_in[15:12]``,  3,              632 each, chain 13 with
          ``scan_out[15:12]``  ``clk_scan3``   the block's one lockup
                                               latch
========= ==================== =============== ======================

The final database's chains, with their element order and the place of the
lockup latch, are given in ``limestone_scan_chains.tsv`` of its views
(section 11). A lockup latch adds no shift cycle.

A chain that passes from a group's ``clk`` subtree to its ``clk_cfg``
subtree does so once, through a lockup latch, and both subtrees take the same
scan clock in test mode. ``limestone_scan_chains.tsv`` gives every chain with
its element order, and the scan shift simulation shifts random data through
every chain of that table (section 11).

5. Memory BIST
==============

The BIST runs March C- on all 14 macros at once through their BIST ports
(specification, section 9). It is started by writing 1 to ``CTRL.BIST_START``
(bit 1 at 0x000) while ``STATUS.READY`` is 1, and it runs for fewer than
2,600 ``clk`` cycles. ``STATUS.BIST_BUSY`` is high meanwhile, and its end sets
``IRQ_STATUS.BIST_DONE``. ``BIST_RESULT`` (0x018) then holds one fail bit
per macro in ``FAIL`` (bits 13:0), and ``VALID`` (bit 16) is set. A core
reset abandons the run and clears the result.

6. Through bus
==============

``xbus_o`` carries ``xbus_i`` of exactly two ``clk`` cycles earlier. The bus
passes two register stages, the first at the west side and the second at the
east side, and is never reset, so its latency holds through either reset.
Each end has 3.4 ns of the core period outside the block (section 7).

7. Port budgets
===============

7.1 Budgets by mode
-------------------

A budget is the time outside the block, given as an input or output delay
against its clock at the mean arrival of that clock's registers. The minimum
of every budget is 0 ns. The budgets of each mode are listed below.

============================ ============== ============== ==============
Ports                        func           shift          capture
============================ ============== ============== ==============
``pat_*``                    3.8 ns,        16 ns,         16 ns,
                             ``clk``        group 0        group 0
``pix_*``                    3.0 ns,        16 ns,         16 ns,
                             ``clk``        group 2        group 2
``xbus_i``                   3.4 ns,        16 ns,         16 ns,
                             ``clk``        group 1        group 1
``xbus_o``                   3.4 ns,        16 ns,         16 ns,
                             ``clk``        group 2        group 2
``cfg_*``                    6.0 ns,        16 ns,         16 ns,
                             ``clk_cfg``    group 3        group 3
``rst_n``, ``rst_cfg_n``     7.518 ns       16 ns,         16 ns,
                             bound          every group    every group
``scan_in``                  7.518 ns       16 ns,         16 ns,
                             bound          own group      own group
``scan_out``                 none           16 ns,         16 ns,
                                            own group      own group
``test_mode``                held at 0      held at 1      held at 1
``scan_en``                  held at 0      16 ns,         23.5 ns,
                                            ``clk_scan3``  every group
============================ ============== ============== ==============

A group's scan clock is ``clk_scan0`` to ``clk_scan3`` by group number, and
chains 4g to 4g + 3 belong to group g. A bound is a path limit from the pin
to the first register without clock latency, and its hold is not checked.
The 23.5 ns of ``scan_en`` in capture is its 16 ns counted from the last
shift edge of ``clk_scan3`` (section 4.1).

7.2 Budgets at the pins
-----------------------

At the block's pins an input budget grows and an output budget shrinks by
the mean register arrival of its clock (section 2). The hand-off constraints
name the register nearest that mean as the reference of each budget, and the
timing models give the same result from their arcs, which count from the
clock pin.

8. Timing models
================

8.1 What the models hold
------------------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with that corner's Liberty and SPEF alone and the mode's hand-off
constraints without ``set_driving_cell``, because the chip counts its own
drivers. With several corners in one session the fast model would take the
slow corner's clock-to-output delays. Each model holds, for every port with a
path:

* setup and hold checks from each input to the clock that captures it, the
  worst of all its registers,
* one clock-to-output arc for each output edge, the latest, tabulated
  against load,
* the block's own load on each port as pin capacitance,
* the supplies ``VDD`` and ``VSS`` as supply pins.

``write_timing_model`` sets the constraints' 5% derates aside while it builds
the arcs, so the models hold nominal delays of their corner, and the block's
own variation is not in them (section 8.3).

8.2 Readback
------------

``make -f flow/Makefile views_readback`` reads the LEF abstract and each
model into a top that instantiates the block. It checks that the abstract
and the model hold the same pins in the same directions, times the top
against the hand-off constraints of the mode, and compares the setup and hold
slack at every port with the flat routed block, timed with the same corner's
Liberty and SPEF and the same constraints. Both sides are timed without
derates. A budget that counts from a reference register inside the block is
moved in the top by that register's clock arrival in the flat block. At an
output, hold is compared after the output spread is taken off, the earliest
of the latest arrivals of each edge less the earliest arrival, because the
model holds only the latest. The readback fails when a difference exceeds
the margin, or when a port is timed on one side only. The resets, bounded as
section 3 describes, are listed and not compared.

Each check is allowed a margin of 5 ps, and an output in addition the delay
of its port net's resistance into its load. Both come from how the model is
built. The setup and hold checks at an input are the flat block's own path
margins against its clock insertion, and the moved budgets take the exact
clock arrival at their reference register, so on the input side the two
sides differ only by rounding. The model writes its tables to 0.01 ps and the
comparison reads slacks to 1 ps, and the load table of an output arc is read
between the points of the driver's own table, where the driver's delay is
close to linear in load. 5 ps covers these with room. An output arc, however,
adds the chip's load to the driver's delay at the driver's pin, while the
flat block sees that load behind the resistance of the port net, so the
model leaves out up to the Elmore delay of that resistance into the load.
The readback bounds it for each output by the sum of the net's resistors in
the corner's SPEF times the load of the constraints (20 fF), and reports it
as the column ``allowed``.

The views were tested on the clock-tree database of run r11, with
parasitics estimated from the placement. Every mode and corner passed, and no difference came closer
than 0.1 ps beyond its output's net delay. The largest differences, model
less flat, were these.

======== ======= ========================= ========================= ======= ======
Mode     Corner  Setup                     Hold                      Checks  Result
======== ======= ========================= ========================= ======= ======
func     slow    +0.017 ns (``xbus_o[5]``) -0.014 ns (``xbus_o[6]``) 926     pass
func     typ     +0.016 ns (``xbus_o[6]``) -0.016 ns (``xbus_o[8]``) 926     pass
func     fast    +0.018 ns (``xbus_o[6]``) -0.020 ns (``xbus_o[6]``) 926     pass
shift    slow    +0.044 ns                 -0.047 ns                 994     pass
                 (``scan_out[3]``)         (``scan_out[7]``)
shift    typ     +0.051 ns                 -0.055 ns                 994     pass
                 (``scan_out[7]``)         (``scan_out[7]``)
shift    fast    +0.058 ns                 -0.059 ns                 994     pass
                 (``scan_out[3]``)         (``scan_out[3]``)
capture  slow    +0.044 ns                 -0.047 ns                 994     pass
                 (``scan_out[3]``)         (``scan_out[7]``)
capture  typ     +0.051 ns                 -0.055 ns                 994     pass
                 (``scan_out[7]``)         (``scan_out[7]``)
capture  fast    +0.058 ns                 -0.059 ns                 994     pass
                 (``scan_out[3]``)         (``scan_out[3]``)
======== ======= ========================= ========================= ======= ======

Each ``scan_out`` is driven by its chain's gate at the chain's last flip-flop
across the block, and its net's allowance reached 0.102 ns. The estimate
scales no resistance by corner, so these allowances are equal at every
corner. On the final views of runs r26 and r38 every model read back within this margin:
926 checks in ``func`` and 994 in ``shift`` and ``capture`` at each of the
slow, typical and fast corners (``make -f flow/Makefile views_readback``).

8.3 What the chip adds
----------------------

The chip applies its own derates to the models' clock-to-output arcs as to
any cell, which covers the block's tree and output paths. The setup and hold
checks at the inputs hold no derate of the block's internal paths or tree, so
the chip adds at every input the block's own variation, 5% of the capture
clock's insertion and of the path from the pin to its register, each way.
The readback reports this as the largest difference with derates, model less
flat, for each mode and corner. For setup at an output the chip adds the
delay of the port net's resistance into its own load (column ``allowed``
less 5 ps, at 20 fF), and for hold at an output it adds the output spread
(column ``output_spread``), because the model holds only the latest arrival.
Both columns are in ``readback/MODE_CORNER.tsv``. On the final views of runs
r26 and r38 all nine read-backs passed. The reset bound of
section 3 is set at the chip.

9. Power
========

9.1 Supply taps
---------------

Each rail is fed from five taps on the outermost TopMetal2 strap at the north
edge and five at the south edge. Each tap is a pin of the abstract, 10 um long
and as wide as the strap, and the chip's grid must land on all twenty. The
abstract leaves each tap a cut-out of the TopMetal2 spacing in its
obstruction. The tap centres of run r26 (the same as run r12's) are listed
below in um from the block's lower left corner.

====== ====== ========== =======================================================
Rail   Edge   y          x of the five taps
====== ====== ========== =======================================================
VSS    north  1,918.72   283.72, 820.46, 1,357.20, 1,893.93, 2,430.67
VDD    north  1,880.92   283.72, 820.46, 1,357.20, 1,893.93, 2,430.67
VDD    south  66.52      283.72, 820.46, 1,357.20, 1,893.93, 2,430.67
VSS    south  28.72      283.72, 820.46, 1,357.20, 1,893.93, 2,430.67
====== ====== ========== =======================================================

9.2 Static IR drop
------------------

The chip's limit is 2% of the supply on each rail at 1.25 times the
workload's power, and the block's drop and the chip's drop to the taps add.
Sign-off measures the block's own drop from its taps at the workload's power.
Static drop is linear in current, so at 1.25 times the power it is 1.25 times
larger, and the rest of the 2% is left to the chip's grid, bumps and package.
The figures of run r12's sign-off are given below (those of runs r10 and r11
were within 0.01 points of them).

================== ========= ================= ============ ==================
Workload (run r12) Power     Worst drop        At 1.25 x    Share of the
                                                            chip's 2%
================== ========= ================= ============ ==================
Functional frame   173.7 mW  0.763% (9.16 mV)  0.95%        48%, 1.05% left
Random-data shift  53.59 mW  0.240% (2.88 mV)  0.30%        15%, 1.70% left
================== ========= ================= ============ ==================

10. Antennas and fill
=====================

10.1 Pin antenna areas
----------------------

The abstract carries the antenna areas of every signal pin from the routed
database. The gate area is that of every input on the pin's net inside the
block, the diffusion area that of its driver and of any antenna diode on the
net, and the partial metal area the block's own wiring of that net on each
layer. The chip checks the wire that it joins to a pin against these areas.
``limestone_antenna.tsv`` lists every pin. The metal areas of the final
database of run r26 are in ``limestone_antenna.tsv`` and are not transcribed
here. The gate and
diffusion areas of the clock-tree database of run r11 (um2) are given below.

=========================== ======= ========= ============== ==============
Pins                        Count   Layer     Gate area      Diffusion area
=========================== ======= ========= ============== ==============
``xbus_i``                  128     Metal3    0.181 to 0.213 0
``xbus_o``                  128     Metal3    0              0.709
``pat_*`` inputs            67      Metal2    0.109 to 0.181 0
``pat_tready``              1       Metal2    0              0.709
``pix_*`` outputs           35      Metal3    0              0.709
``pix_tready``              1       Metal3    0.109          0
``cfg_*`` inputs            71      Metal2    0 to 0.181     0
``cfg_*`` outputs           42      Metal2    0              0.299 to 0.709
``clk``, ``clk_cfg``        2       Metal2    1.451, 0.213   0
``clk_scan0`` to 3          4       Metal2    0.181 to 0.213 0
``rst_n``, ``rst_cfg_n``    2       Metal2    0.109          0
``scan_in``                 16      Metal2    0.109 to 0.226 0
``scan_out``                16      Metal2    0              0.632 to 2.827
``scan_en``                 1       Metal2    0.181          0
``test_mode``               1       Metal2    0.528          0
=========================== ======= ========= ============== ==============

The unused AXI4-Lite inputs (``cfg_araddr[1:0]``, ``cfg_awaddr[1:0]`` and
both ``prot`` buses) connect to nothing inside the block and carry zero
areas.

10.2 Fill
---------

Fill is added at chip level, top-down, after the block is frozen, as
"Using advanced planarity analysis to drive smarter filling strategies"
(section "Selecting a flow for your design goals") describes for frozen
blocks. Fill adds coupling capacitance to nearby signal wires ("Pattern
Density, Dummy Fill and DFM", section 10.3), and the block's timing was
signed off without it. Fill should therefore keep its keep-out distance from
these nets:

* the through bus between its two register stages (``xbus_i`` to ``xbus_o``
  crosses the centre band from west to east in one cycle),
* the clock trunks from ``clk``, ``clk_cfg`` and the scan clock pins to the
  group clock multiplexers,
* the pixel stream outputs at the east edge.

The densities of the routed block are measured on its GDS over the whole die
and in the windows of the kit's density deck. The routed block of run r10 had
these densities over the whole die (``make -f flow/Makefile density``):
Activ 32.0%, GatPoly 21.7%, Metal1 25.1%, Metal2 16.2%, Metal3 20.8%, Metal4
14.4%, Metal5 9.5%, TopMetal1 10.3% and TopMetal2 15.1%. Metal2 to Metal5 lay
under the deck's window minimum in 17 to 24 of its 24 windows, and the
emptiest Metal4 window held 1.5%, so the chip's fill must reach into the
block's channels and over its macros. The routed block of run r38 gives the
figures below (``limestone_density.tsv`` of its views, windows of 800 um at
400 um steps; ``limestone_density_windows.tsv`` lists every window).

=========== ========= ============ ============ ======================
Layer       Die       Emptiest     Fullest      Windows under the
            density   window       window       deck's minimum
=========== ========= ============ ============ ======================
Activ       32.2%     29.3%        36.9%        0
GatPoly     21.5%     17.6%        27.9%        --
Metal1      25.5%     20.5%        30.0%        5
Metal2      16.5%     6.9%         23.1%        24
Metal3      21.5%     9.6%         30.4%        16
Metal4      14.3%     1.7%         23.9%        24
Metal5      9.3%      3.6%         15.4%        24
TopMetal1   10.3%     10.2%        10.8%        --
TopMetal2   15.1%     14.6%        16.1%        --
=========== ========= ============ ============ ======================

11. Views
=========

``make views`` writes the hand-off views from the final database into
``build/flow/views``. They are built files and are not committed. Each view
step runs in an OpenROAD session of its own and stops with an error, writing
no view, when a pin, a port, a corner's Liberty, the SPEF of a connected net
or a chain that it needs is missing. The files are listed below.

=================================== ============================================
File                                Content
=================================== ============================================
``limestone.gds``                   the sign-off GDS, without metal fill
``limestone_density.tsv``           layer densities over the die and the
                                    extreme windows
``limestone_density_windows.tsv``   layer densities of every window
``limestone.lef``                   abstract: outline, pins with their layers
                                    and shapes, antenna areas, Metal1 to
                                    Metal5, TopMetal1 and TopMetal2 blocked
                                    except around the pins, supply taps
``limestone_antenna.tsv``           antenna areas of every signal pin
``limestone.v``                     scan-inserted netlist, cells without
                                    signal pins left out
``limestone_power.v``               the same netlist with supply pins, every
                                    cell included
``limestone_pins.tsv``              each pin: bus, direction, use, layer,
                                    centre, edge, and clock and budget in each
                                    mode
``limestone_scan_chains.tsv``       the 16 chains: ports, group, scan clock,
                                    length, lockup latches and element order
``limestone_MODE.sdc``              constraints of ``func``, ``shift`` and
                                    ``capture`` with their reference
                                    registers named
``limestone_CORNER.spef``           parasitics at ``slow``, ``typ`` and
                                    ``fast``
``limestone_MODE_CORNER.lib``       timing model of each mode at each corner
=================================== ============================================

The views are built and checked by these commands, from the project's root.

========================================================= =========================================
Command                                                   Result
========================================================= =========================================
``make views``                                            every view above, after the flow
``make -f flow/Makefile views``                           every view, from the final database
``make -f flow/Makefile views_readback``                  section 8.2, each mode and corner in
                                                          ``views/readback``
``make -f flow/Makefile views_cases``                     the bad inputs of section 11.1
``make -f flow/Makefile scan_shift``                      shift through every chain traced in the
                                                          database, on its netlist
========================================================= =========================================

``VIEWS_ODB`` and ``VIEWS_DIR`` take the views from another database into
another folder. An early view from an unrouted database takes
``VIEWS_PARASITICS=global_routing`` (or ``placement``), and its SPEF and
models then rest on the estimated parasitics, without metal antenna areas.

The kit's extraction rules describe nominal interconnect only, so the slow
parasitics are the nominal extraction scaled by the kit's own spread of its
maximum rule set: 1.20, 1.10 and 1.14 on resistance, coupling and ground
capacitance. The fast parasitics take the sign-off's minimum corner, nominal
resistance and 0.88 on both capacitances (the units of its fast SPEF), in
place of the kit's 0.80, 0.90 and 0.86: with the kit's factors the
post-route repair read the worst ``func`` hold at the fast corner 0.064 ns better
than sign-off did on run r16's final database, and a fast view that is
faster than the block's sign-off would hide hold misses at the top. The
views of run r18 are the first with these factors, and those of release 1.0
keep the kit's. Sign-off extracts its own parasitics and does not read these
files. The SRAMs are characterised at -55 C only, and that view stands in at
the fast corner's -40 C.

11.1 Bad inputs
---------------

Each check of the view steps was seen to fail on the bad input below.

================================ ==============================================
Check                            Bad input and result
================================ ==============================================
Chain trace (``chains`` step)    the stitcher's list with flops 10 and 11 of
                                 chain 5 swapped: "chain 5 of 4_cts.odb
                                 differs from scan_chains_swapped.tsv at
                                 position 10"
Abstract pins                    the tool's abstract without ``pix_tvalid``:
                                 "has no signal pin for 1 ports", and with
                                 ``pix_tvalid`` 1 um off its place: "places
                                 pin pix_tvalid at"
SPEF annotation                  the slow SPEF without the net of
                                 ``pix_tvalid``: "leaves 1 connected drivers
                                 without parasitics"
Model arcs                       the ``func`` constraints with the timing of
                                 ``pix_tready`` disabled: "gives 1 budgeted
                                 ports no arc"
Model corner                     the fast model given the slow Liberty: "is
                                 not a fast corner view"
Readback                         the fast ``func`` model read back as the slow
                                 one: "READBACK FAIL func slow: 922 of 926
                                 checks beyond the margin or unmatched"
Unfilled GDS                     a small layout named ``limestone`` with
                                 Metal1 fill: "Metal1 carries fill shapes"
================================ ==============================================

The cases ran on the clock-tree database of run r11, with parasitics
estimated from the placement, and the GDS case needs no database.
