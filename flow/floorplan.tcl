source $::env(FLOW_DIR)/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_OUT)/1_synth.v
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)

initialize_floorplan -site CoreSite -die_area $::env(FLOW_DIE_AREA) -core_area $::env(FLOW_CORE_AREA)

# the platform's own tracks miss the cell pin grid on Metal1 to Metal5, so these
# use the cells' 0.48 um column and 0.42 um row pitches instead
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# TopMetal1 tracks at the layer's width plus spacing: at the LEF pitch of
# 2.28 um two neighbouring tracks cannot both carry a wire (TM1.b)
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# abc buffers go; placement repairs what is needed
remove_buffers
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# scan flops now, since scan_replace crashes once the power grid is built
scan_replace

write_db $::env(FLOW_OUT)/2_1_floorplan_netlist.odb
