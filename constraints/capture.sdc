# ============================================================================
# capture.sdc  Scan capture mode constraints of Limestone-DSE
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester aligns the four group clocks in capture.
set scan_clocks {clk_scan0 clk_scan1 clk_scan2 clk_scan3}
foreach clock $scan_clocks {
  create_clock -name $clock -period 40.0 -waveform {0.0 20.0} [get_ports $clock]
}

set_clock_uncertainty -setup 1.200 [get_clocks $scan_clocks]
set_clock_uncertainty -hold  0.050 [get_clocks $scan_clocks]

# The tester's pin skew between scan clocks adds 0.2 ns to the setup and hold
# uncertainty of every path between two groups.
foreach launch $scan_clocks {
  set others [lsearch -all -inline -not -exact $scan_clocks $launch]
  set_clock_uncertainty -setup 1.400 -from [get_clocks $launch] -to [get_clocks $others]
  set_clock_uncertainty -hold  0.250 -from [get_clocks $launch] -to [get_clocks $others]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Capture holds test_mode high, which selects the scan clocks at the group
# muxes and bypasses the reset synchronizers. scan_en is low at the capture
# edge and is timed as an input below.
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
# Scan enable, all scan clocks
# ----------------------------------------------------------------------------
# The capture edge comes one period after clk_scan0's last shift edge, and
# scan_en falls at most 16 ns after clk_scan3's, which is 7.5 ns later. Its
# 23.5 ns against the aligned clocks therefore checks setup at the capture
# edge exactly. The same delay holds the rise after the capture edge 7.5 ns
# more strictly than the tester needs, and the minimum of 0 checks hold at
# the capture edge.
foreach clock $scan_clocks {
  set tester [at_mean_arrival $clock]
  set_input_delay {*}$tester -max 23.5 -add_delay [get_ports scan_en]
  set_input_delay {*}$tester -min 0.0  -add_delay [get_ports scan_en]
}
