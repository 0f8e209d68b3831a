source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FLOW_OUT)/5_route.odb
source $platform/setRC.tcl

# The ECO session must not extract: extract_parasitics drops the detailed
# router's patches from the database, and the router then reads its own
# wires as over 100,000 shorts and area faults.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Sign-off takes the extraction rules as nominal and times its slow corner
# with 1.12 times their capacitance and its fast corner with 0.88 times. At
# the top the ECO reads the same: on nominal parasitics a merge-unit path
# read +0.50 ns where sign-off read -0.033 ns, and with 1.12 times the
# capacitance -0.03 ns. The partition's signed-off ECO reads the nominal
# parasitics at both corners.
set out $::env(FLOW_OUT)
if {[llength [get_cells -quiet -filter "ref_name == pcu_chan" *]]} {
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $out/5_3_eco_input_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $out/5_3_eco_input_fast.spef
} else {
  write_spef $out/5_3_eco_input_slow.spef
  file copy -force $out/5_3_eco_input_slow.spef $out/5_3_eco_input_fast.spef
}
