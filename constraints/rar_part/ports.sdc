# ============================================================================
# ports.sdc : rar_part port budgets by interface
# ============================================================================

source /opt/signoff/sdc.tcl

# Drivers and loads
# The timing views are written without a driving cell, because the model
# would count its delay into every arc.
if {![info exists ::partition_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Boundary at the top
# The loads that the routed top presents at each pin, so that the partition
# sees the clock and input slews that the top delivers. The views leave them
# out, since their models take load and slew as table indices.
if {![info exists ::partition_view]} {
  source constraints/rar_part/boundary.sdc
}

# SRAM read data
# The kit's Liberty gives A_DOUT a limit of 6.4e-14 pF, a unit slip for 64 fF,
# so the limit is set here.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set_max_capacitance 0.064 [get_pins -of_objects $srams -filter "direction == output"]

# Budgets
# Every partition port is registered on both sides of the boundary, so half of
# each period is left to the other side.
set core_outside [expr {0.5 * $core_period}]
set ring_outside 20.000
set core_clock   [at_mean_arrival clk]
set ring_clock   [at_mean_arrival ring_clk]

# Echo lane
set echo_inputs [get_ports {echo_valid echo_data[*]}]
set_input_delay  {*}$core_clock -max $core_outside $echo_inputs
set_input_delay  {*}$core_clock -min 0.000         $echo_inputs
set_output_delay {*}$core_clock -max $core_outside [get_ports echo_ready]
set_output_delay {*}$core_clock -min 0.000         [get_ports echo_ready]

# Results
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$core_clock -max $core_outside [get_ports result_ready]
set_input_delay  {*}$core_clock -min 0.000         [get_ports result_ready]
set_output_delay {*}$core_clock -max $core_outside $result_outputs
set_output_delay {*}$core_clock -min 0.000         $result_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max $ring_outside $ring_inputs
set_input_delay  {*}$ring_clock -min 0.000         $ring_inputs
set_output_delay {*}$ring_clock -max $ring_outside $ring_outputs
set_output_delay {*}$ring_clock -min 0.000         $ring_outputs

# Scan chains 0 to 3 on clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core_clock -max $core_outside $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.000         $core_scan_inputs
set_output_delay {*}$core_clock -max $core_outside $core_scan_outputs
set_output_delay {*}$core_clock -min 0.000         $core_scan_outputs

# Scan chain 4 on ring_clk
set_input_delay  {*}$ring_clock -max $ring_outside [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_clock -min 0.000         [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max $ring_outside [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0.000         [get_ports {scan_out[4]}]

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
