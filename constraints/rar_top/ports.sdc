# ============================================================================
# ports.sdc : rar_top port budgets by interface
# ============================================================================

source /opt/signoff/sdc.tcl

# Drivers and loads
# The timing views are written without a driving cell, because the model
# would count its delay into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Budgets
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Hold margin of the data inputs
# Sign-off's modes leave it at 0. The flow's SDC sets it, so that repair
# gives the lane and result inputs hold beyond their budget: flat timing
# measures their change from a partition register, which the tree clocks
# about 0.2 ns before the top's mean at the fast corner (check-flat-timing
# of run release-14, -0.003 ns on four lane inputs).
if {![info exists input_hold_margin]} {
  set input_hold_margin 0.0
}

# Echo lanes
set echo_inputs  [get_ports {echo0_valid echo0_data[*] echo1_valid echo1_data[*]}]
set echo_outputs [get_ports {echo0_ready echo1_ready}]
set_input_delay  {*}$core_clock -max 3.300 $echo_inputs
set_input_delay  {*}$core_clock -min [expr {-$input_hold_margin}] $echo_inputs
set_output_delay {*}$core_clock -max 3.300 $echo_outputs
set_output_delay {*}$core_clock -min 0.000 $echo_outputs

# Results
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$core_clock -max 2.900 [get_ports result_ready]
set_input_delay  {*}$core_clock -min [expr {-$input_hold_margin}] [get_ports result_ready]
set_output_delay {*}$core_clock -max 2.900 $result_outputs
set_output_delay {*}$core_clock -min 0.000 $result_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max 20.000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.000  $ring_inputs
set_output_delay {*}$ring_clock -max 20.000 $ring_outputs
set_output_delay {*}$ring_clock -min 0.000  $ring_outputs

# Scan chains
# Chain 5p+4 of each partition and chain 24 shift on ring_clk, the rest on
# clk. Half of the chain clock's period is left outside.
set core_outside   [expr {0.5 * $core_period}]
set ring_chains    {4 9 14 19 24}
set core_scan_in   {}
set core_scan_out  {}
set ring_scan_in   {}
set ring_scan_out  {}
for {set chain 0} {$chain < 25} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in  "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay  {*}$core_clock -max $core_outside [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0.000         [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $core_outside [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.000         [get_ports $core_scan_out]
set_input_delay  {*}$ring_clock -max 20.000        [get_ports $ring_scan_in]
set_input_delay  {*}$ring_clock -min 0.000         [get_ports $ring_scan_in]
set_output_delay {*}$ring_clock -max 20.000        [get_ports $ring_scan_out]
set_output_delay {*}$ring_clock -min 0.000         [get_ports $ring_scan_out]

# Test controls
# Every mode holds scan_en and scan_mode by case analysis. The flow leaves them
# free, and as static pins they get no budget outside, only their own trees.
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock 0.000 $test_inputs

# Asynchronous resets
# Each reset is asserted without a clock and released by its own synchronizer,
# so its path is bounded to one functional core period and has no hold check.
set_max_delay 7.299 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Partition resets
# A partition's timing view has no check on its reset pins, which meet its own
# synchronizers inside, so each pin is bounded here on its own.
set partitions [get_cells -filter "ref_name == rar_part" *]
set_max_delay 7.299 -to [get_pins -of_objects $partitions -filter "name == rst_n || name == ring_rst_n"]
