# The flow times functional mode with scan_en freed. A partition's scan_en
# comes from the top's register on clk_shift4 and must settle within 5 ns,
# before the next group edge; that window is stated against the functional
# clock, so that repair builds a fast enough tree. The top registers its
# scan_en port once, with the port's own budget, and needs no such line.
# The flow's window keeps 0.5 ns for the slow corner's larger RC, which the
# flow's own extraction does not use: with the full 5 ns it closed in the
# flow and missed by 0.26 ns at sign-off.
set scan_window_ns 4.5
set partitions [get_cells -quiet -filter "is_hierarchical == false && ref_name == pcu_chan" *]
if {![llength $partitions]} {
  set_input_delay {*}[at_mean_arrival clk_pix] -max [expr {$::env(FLOW_CLOCK_PS) / 1000.0 - $scan_window_ns}] [get_ports scan_en]
}
