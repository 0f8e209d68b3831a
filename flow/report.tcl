source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_OUT)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/3_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/3_place_hold.rpt

set summary [open $reports/3_place_summary.rpt w]
puts $summary "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "instances [llength [get_cells *]]"
close $summary
tee -file $reports/3_place_summary.rpt -append -quiet { report_design_area }
tee -file $reports/3_place_cells.rpt -quiet { report_cell_usage -verbose }
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_def $::env(FLOW_OUT)/3_place.def
