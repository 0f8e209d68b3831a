create_clock -name clk_test -period 10.0 [get_ports clk_test]

# Each shift clock is a stage of the divider on clk_test, high for one test
# period out of five. It is defined on its group mux output, since the tree
# builder crashes on a clock defined at the divider flop itself.
create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 3 11} [get_pins u_clock_ctrl.u_mux_group0.u_mux/X]
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -edges {3 5 13} [get_pins u_clock_ctrl.u_mux_group1.u_mux/X]
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -edges {5 7 15} [get_pins u_clock_ctrl.u_mux_group2.u_mux/X]
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -edges {7 9 17} [get_pins u_clock_ctrl.u_mux_group3.u_mux/X]
create_generated_clock -name clk_shift4 -source [get_ports clk_test] -edges {9 11 19} [get_pins u_clock_ctrl.u_mux_group4.u_mux/X]
# the ring domain's mux takes the same divider stage as group 4
create_generated_clock -name clk_shift_ring -source [get_ports clk_test] -edges {9 11 19} [get_pins u_clock_ctrl.u_mux_ring.u_mux/X]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift: test mode on, scan enable held high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The scan enable pins follow the top's scan enable register, not the port,
# and a case value stops at a register. In shift the register holds the
# port's high value, so it is held here too, or the functional paths through
# the scan muxes would be timed on the shift clocks. Capture times it.
set_case_analysis 1 [get_pins {u_clock_ctrl.scan_enable$_DFF_P_/Q}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# chains 2g and 2g+1 belong to shift group g
for {set group 0} {$group < 5} {incr group} {
  set shift_clock [at_mean_arrival clk_shift$group]
  set chains [list [expr {2 * $group}] [expr {2 * $group + 1}]]
  set_input_delay {*}$shift_clock -max 20.0 [get_ports [lmap chain $chains {string cat scan_in\[$chain\]}]]
  set_input_delay {*}$shift_clock -min 0.0 [get_ports [lmap chain $chains {string cat scan_in\[$chain\]}]]
  set_output_delay {*}$shift_clock -max 20.0 [get_ports [lmap chain $chains {string cat scan_out\[$chain\]}]]
  set_output_delay {*}$shift_clock -min 0.0 [get_ports [lmap chain $chains {string cat scan_out\[$chain\]}]]
}

# functional ports keep their functional budgets on their group's shift clock
for {set channel 0} {$channel < 4} {incr channel} {
  set shift_clock [at_mean_arrival clk_shift$channel]
  set pixel_inputs [get_ports [list pix${channel}_valid pix${channel}_sol pix${channel}_data\[*\]]]
  set_input_delay {*}$shift_clock -max 3.5 $pixel_inputs
  set_input_delay {*}$shift_clock -min 0.0 $pixel_inputs
}

set group_clock [at_mean_arrival clk_shift4]
set_input_delay {*}$group_clock -max 4.3 [get_ports patch_ready]
set_input_delay {*}$group_clock -min 0.0 [get_ports patch_ready]
set link_outputs [get_ports {patch_valid patch_last patch_data[*]}]
set_output_delay {*}$group_clock -max 3.9 $link_outputs
set_output_delay {*}$group_clock -min 0.0 $link_outputs

set ring_clock [at_mean_arrival clk_shift_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 22.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 22.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# both resets are asserted asynchronously; the tester holds them inactive,
# and they keep their 8 ns bound to the synchronizers
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_pix_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]
