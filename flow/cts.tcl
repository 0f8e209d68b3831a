source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FLOW_OUT)/3_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-$::env(FLOW_TOP_LAYER) -clock Metal2-$::env(FLOW_TOP_LAYER)

# The constraints hold scan_en low in functional mode. The flow frees it, so
# that the enable tree is buffered and hold repair covers the chain links.
unset_case_analysis [get_ports scan_en]

# scan enable trees, chain links and port buffers from stitching
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# the kit's fanout limit of 8 binds the tree's leaves too
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none
detailed_placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max > $::env(FLOW_OUT)/4_cts_repair.rpt
report_worst_slack -min >> $::env(FLOW_OUT)/4_cts_repair.rpt

unset_case_analysis [get_ports scan_en]

repair_timing -setup -setup_margin 0.05 -sequence unbuffer,sizeup,swap,buffer,clone
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max >> $::env(FLOW_OUT)/4_cts_repair.rpt
report_worst_slack -min >> $::env(FLOW_OUT)/4_cts_repair.rpt
global_connect
write_db $::env(FLOW_OUT)/4_cts.odb
