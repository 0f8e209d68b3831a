create_clock -name clk_pix -period 8.695 [get_ports clk_pix]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_pix clk_ring}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_ring}]

# functional mode: the group muxes pass clk_pix and clk_ring, scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan enable pins follow the top's scan enable register, not the port,
# and a case value stops at a register. Proof that its output is 0 in
# functional mode: the register's only input is the port (pcu_clock_ctrl:
# scan_enable_reg <= scan_en, no reset, no enable), the port is held at 0
# above, and its clock, group 4's, runs clk_pix here, so the output is 0
# from the first clk_pix edge on. It is held as in shift; otherwise its
# fan-out to the partitions' SRAM enables is timed as a functional path
# (flat timing of the release 1.1 build: -0.175 ns). The flow frees it with
# the port, so that the enable tree is still buffered and repaired.
set_case_analysis 0 [get_pins {u_clock_ctrl.scan_enable$_DFF_P_/Q}]

# clk_test runs only in the test modes and the chains are idle, so the tester
# holds both low and the divider on clk_test stays cleared
set_case_analysis 0 [get_ports clk_test]
set_case_analysis 0 [get_ports {scan_in[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]
set ring_clock [at_mean_arrival clk_ring]

# pixel ports
set pixel_inputs [get_ports {pix*_valid pix*_sol pix*_data[*]}]
set_input_delay {*}$pixel_clock -max 3.5 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs

# patch link
set_input_delay {*}$pixel_clock -max 4.3 [get_ports patch_ready]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports patch_ready]
set link_outputs [get_ports {patch_valid patch_last patch_data[*]}]
set_output_delay {*}$pixel_clock -max 3.9 $link_outputs
set_output_delay {*}$pixel_clock -min 0.0 $link_outputs

# Each scan_out carries its chain's last flop in functional mode too. It is
# held to the budget of the partitions' own scan outputs, on the clock of
# that flop (chain 9 is the ring domain's), so that its wire to the west edge
# is repaired like any other output.
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$pixel_clock -max 2.5 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_outputs
set_output_delay {*}$ring_clock -max 22.0 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[9]}]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 22.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 22.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# clk_pix and clk_ring are asynchronous. Every crossing passes a synchronizer,
# so each keeps an 8 ns bound on its wire and logic and no hold check.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]

# both resets are asserted asynchronously and released through synchronizers,
# so they keep an 8 ns bound to every flop they clear and no removal check
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_pix_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]
