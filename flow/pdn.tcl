source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_OUT)/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 columns
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# the TopMetal1 columns are symmetric about the block's centre line and reach
# its edges, so that a mirrored partition offers the top the same pin columns
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch $::env(FLOW_STRAP_PITCH) -offset $::env(FLOW_STRAP_OFFSET) \
  -spacing [expr {$::env(FLOW_STRAP_PITCH) / 2 - 10.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the memories' supply pins run upright on Metal4 and are crossed by Metal5
foreach master $::env(FLOW_GRID_MACROS) {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo 2.0
  add_pdn_stripe -grid $master -layer Metal5 -width 2.2 -pitch 15.0 -spacing 5.3 -offset 3.0
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen

# The chip feeds each rail at one strap pair per partition, so the columns
# are joined east-west by Metal5 straps, connected to TopMetal1 only. They
# run parallel to the rails, each centred between two rails, so that they
# clear the rails' via stacks. They form a second grid over the same
# columns: with the rails in one grid, pdngen takes Metal5 as the rails' next
# layer and stops on channels that it cannot repair (PDN-0179).
set row_um 3.78
set join_offset [expr {1.5 * $row_um}]

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name join -voltage_domains CORE
add_pdn_stripe -grid join -layer Metal5 -width 2.0 -pitch [expr {4 * $row_um}] -offset $join_offset \
  -spacing [expr {2 * $row_um - 2.0}] -starts_with POWER
add_pdn_stripe -grid join -layer TopMetal1 -width 10.0 -pitch $::env(FLOW_STRAP_PITCH) -offset $::env(FLOW_STRAP_OFFSET) \
  -spacing [expr {$::env(FLOW_STRAP_PITCH) / 2 - 10.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid join -layers {Metal5 TopMetal1}
pdngen

write_db $::env(FLOW_OUT)/2_2_pdn.odb
