# ============================================================================
# func.sdc  Functional mode constraints of Limestone-DSE
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 7.518 [get_ports clk]

# clk_cfg is divided from clk outside the block and rises on every second
# rising edge of clk. A common waveform origin times every path between the
# two single-cycle on clk, in both directions.
create_clock -name clk_cfg -period 15.036 -waveform {0.0 7.518} [get_ports clk_cfg]

set_clock_uncertainty -setup 0.226 [get_clocks clk]
set_clock_uncertainty -setup 0.451 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.050 [get_clocks {clk clk_cfg}]

# The outside divider lets clk_cfg trail clk at the pins, so paths between the
# two clocks carry 0.2 ns on top of the capturing clock's own uncertainty.
set_clock_uncertainty -setup 0.651 -from [get_clocks clk]     -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.426 -from [get_clocks clk_cfg] -to [get_clocks clk]
set_clock_uncertainty -hold  0.250 -from [get_clocks clk]     -to [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.250 -from [get_clocks clk_cfg] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation holds both test controls low, which selects the
# functional clocks at every group's clock mux and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Pattern stream, clk
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

set pattern_inputs [get_ports {pat_tdata* pat_tvalid pat_tlast pat_tuser}]
set_input_delay  {*}$core -max 3.8 $pattern_inputs
set_input_delay  {*}$core -min 0.0 $pattern_inputs
set_output_delay {*}$core -max 3.8 [get_ports pat_tready]
set_output_delay {*}$core -min 0.0 [get_ports pat_tready]

# ----------------------------------------------------------------------------
# Pixel stream, clk
# ----------------------------------------------------------------------------
set pixel_outputs [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser}]
set_output_delay {*}$core -max 3.0 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs
set_input_delay  {*}$core -max 3.0 [get_ports pix_tready]
set_input_delay  {*}$core -min 0.0 [get_ports pix_tready]

# ----------------------------------------------------------------------------
# Through bus, clk
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 3.4 [get_ports xbus_i*]
set_input_delay  {*}$core -min 0.0 [get_ports xbus_i*]
set_output_delay {*}$core -max 3.4 [get_ports xbus_o*]
set_output_delay {*}$core -min 0.0 [get_ports xbus_o*]

# ----------------------------------------------------------------------------
# AXI4-Lite and interrupt, clk_cfg
# ----------------------------------------------------------------------------
set config [at_mean_arrival clk_cfg]

set config_inputs  [get_ports cfg_* -filter "direction == input"]
set config_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay  {*}$config -max 6.0 $config_inputs
set_input_delay  {*}$config -min 0.0 $config_inputs
set_output_delay {*}$config -max 6.0 $config_outputs
set_output_delay {*}$config -min 0.0 $config_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and rst_cfg_n are asynchronous and enter through two-flop
# synchronizers. Their paths are bounded to one core period so that an
# assertion reaches every first stage within a cycle, and hold is not checked
# because the second stage absorbs a release next to the clock edge.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------
# scan_in reaches only the scan data pins at the chain heads, which scan_en
# deselects in this mode, and the tester drives it in the test modes alone.
# It is bounded here like an asynchronous input, and its hold is not checked.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
