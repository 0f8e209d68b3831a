# The flow times functional mode with scan_en freed. Its capture window (5 ns
# from the top's register on clk_shift4 to the next group edge) is stated
# against the functional clock, so that repair builds a fast enough tree.
set scan_window_ns 5.0
set_input_delay {*}[at_mean_arrival clk_pix] -max [expr {$::env(FLOW_CLOCK_PS) / 1000.0 - $scan_window_ns}] [get_ports scan_en]
