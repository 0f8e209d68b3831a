source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FLOW_OUT)/5_route.odb
source $platform/setRC.tcl

# The ECO session must not extract: extract_parasitics drops the detailed
# router's patches from the database, and the router then reads its own
# wires as over 100,000 shorts and area faults.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/5_3_eco_input.spef
