source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_OUT)/2_2_pdn.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# delay cells are kept for hold repair after the clock tree
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set_routing_layers -signal Metal2-$::env(FLOW_TOP_LAYER) -clock Metal2-$::env(FLOW_TOP_LAYER)

# a buffer at every switching port; inputs under case analysis are left to insert_buffer later
buffer_ports -inputs -outputs

global_placement -density $::env(FLOW_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max > $::env(FLOW_OUT)/3_place_repair.rpt

repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence unbuffer,sizeup,swap,buffer,clone
detailed_placement -max_displacement 40
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max >> $::env(FLOW_OUT)/3_place_repair.rpt
write_db $::env(FLOW_OUT)/3_place.odb
