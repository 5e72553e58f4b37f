# ============================================================================
# shift.sdc  Scan shift mode constraints of Limestone-DSE
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester staggers the four group clocks by 2.5 ns in shift.
create_clock -name clk_scan0 -period 40.0 -waveform {0.0 20.0} [get_ports clk_scan0]
create_clock -name clk_scan1 -period 40.0 -waveform {2.5 22.5} [get_ports clk_scan1]
create_clock -name clk_scan2 -period 40.0 -waveform {5.0 25.0} [get_ports clk_scan2]
create_clock -name clk_scan3 -period 40.0 -waveform {7.5 27.5} [get_ports clk_scan3]

set scan_clocks {clk_scan0 clk_scan1 clk_scan2 clk_scan3}
set_clock_uncertainty -setup 1.200 [get_clocks $scan_clocks]
set_clock_uncertainty -hold  0.050 [get_clocks $scan_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds test_mode high, which selects the scan clocks at the group
# muxes and bypasses the reset synchronizers. scan_en is high while the chains
# shift and is timed as an input below.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk clk_cfg clk_scan*}]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Ports of each scan group
# ----------------------------------------------------------------------------
# Every port meets the tester at 16 ns against the clock of the group whose
# registers it reaches. Chains 4g to 4g+3 belong to group g.
proc scan_group_ports {group} {
  set names {}
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set group_ports [dict create \
  clk_scan0 [concat {pat_*} [scan_group_ports 0]] \
  clk_scan1 [concat {xbus_i*} [scan_group_ports 1]] \
  clk_scan2 [concat {pix_* xbus_o*} [scan_group_ports 2]] \
  clk_scan3 [concat {cfg_*} [scan_group_ports 3]]]

dict for {clock names} $group_ports {
  set tester [at_mean_arrival $clock]
  set inputs  [get_ports $names -filter "direction == input"]
  set outputs [get_ports $names -filter "direction == output"]
  set_input_delay  {*}$tester -max 16.0 $inputs
  set_input_delay  {*}$tester -min 0.0  $inputs
  set_output_delay {*}$tester -max 16.0 $outputs
  set_output_delay {*}$tester -min 0.0  $outputs
}

# Resets and test_mode reach every group, so they carry the tester's delay
# against all four clocks.
set shared_inputs [get_ports {rst_n rst_cfg_n test_mode}]
foreach clock $scan_clocks {
  set tester [at_mean_arrival $clock]
  set_input_delay {*}$tester -max 16.0 -add_delay $shared_inputs
  set_input_delay {*}$tester -min 0.0  -add_delay $shared_inputs
}

# ----------------------------------------------------------------------------
# Scan enable, clk_scan3
# ----------------------------------------------------------------------------
# The tester lowers scan_en after the last shift edge of the last group, and
# its delay against clk_scan3 alone checks hold at every scan-enable pin of
# group 3 against that edge. The other groups shift 2.5 ns and more before
# it. Setup ahead of the capture edge is checked in capture mode.
set tester [at_mean_arrival clk_scan3]
set_input_delay {*}$tester -max 16.0 [get_ports scan_en]
set_input_delay {*}$tester -min 0.0  [get_ports scan_en]

# ----------------------------------------------------------------------------
# Paths between scan groups
# ----------------------------------------------------------------------------
foreach launch $scan_clocks {
  set others [lsearch -all -inline -not -exact $scan_clocks $launch]
  # No chain crosses a group and scan_en selects the scan input of every flop,
  # so a path between two groups carries no shift data. The kit's scan flops
  # and clock gates still check D and GATE with scan_en high, so these paths
  # are bounded at 30 ns (the period less the 7.5 ns stagger span and the
  # setup uncertainty) rather than held to the 2.5 ns stagger.
  set_max_delay 30.0 -from [get_clocks $launch] -to [get_clocks $others]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $others]
  # Hold between groups is not checked for the same reason. The bounds also
  # cover scan_en from clk_scan3 to groups 0 to 2, whose last shift edges
  # come 2.5 ns and more before the tester may lower it.
}
