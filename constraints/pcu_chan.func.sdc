create_clock -name clk_pix -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# test pins held static in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the chains are idle in functional mode and the top holds their inputs low
set_case_analysis 0 [get_ports {scan_in[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]

# pixel port: the block's 3.5 ns plus 0.4 ns for the top's input buffer and north-edge wire
set pixel_inputs [get_ports {pix_valid pix_sol pix_data[*]}]
set_input_delay {*}$outside -max 3.9 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# configuration and row requests: south-band register, 0.5 ns clock to output and 1.5 ns of wire and buffers
set request_inputs [get_ports {cfg_enable cfg_line_offset[*] cfg_pixel_offset[*] cfg_threshold[*] cut_valid cut_line[*] cut_x[*]}]
set_input_delay {*}$outside -max 2.0 $request_inputs
set_input_delay {*}$outside -min 0.1 $request_inputs

# chain outputs end on a functional flop and get the result budget
set_output_delay {*}$outside -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# flags and rows: bus register up to 1.5 mm away, 2.2 ns of repeated wire and 0.3 ns setup
set result_outputs [get_ports {flag_valid flag_sol flag_mask[*] flag_amp[*] flag_index[*] row_valid row_data[*]}]
set_output_delay {*}$outside -max 2.5 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# rst_n leaves a pipeline flop of the top's reset control clocked by the same
# group clock, so its release is timed as a synchronous input (recovery, removal)
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]
