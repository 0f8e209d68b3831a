create_clock -name clk_shift -period 50.0 -waveform {0 10} [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]

# capture: test mode on, scan enable timed
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]

# scan_en leaves the top's register on clk_shift4, which rises 40 ns into the
# period, and must settle before the next group edge 10 ns later. Of that window
# the top takes 5 ns (clock to output and up to 3 mm of repeated wire), so the
# partition gets 5 ns less the setup uncertainty for its enable tree.
set_input_delay {*}$outside -max 45.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.1 [get_ports scan_en]

set_input_delay {*}$outside -max 23.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 23.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

set pixel_inputs [get_ports {pix_valid pix_sol pix_data[*]}]
set_input_delay {*}$outside -max 3.9 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

set request_inputs [get_ports {cfg_enable cfg_line_offset[*] cfg_pixel_offset[*] cfg_threshold[*] cut_valid cut_line[*] cut_x[*]}]
set_input_delay {*}$outside -max 2.0 $request_inputs
set_input_delay {*}$outside -min 0.1 $request_inputs

set result_outputs [get_ports {flag_valid flag_sol flag_mask[*] flag_amp[*] flag_index[*] row_valid row_data[*]}]
set_output_delay {*}$outside -max 2.5 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# rst_n leaves a pipeline flop of the top's reset control clocked by the same
# group clock, so its release is timed as a synchronous input (recovery, removal)
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]
