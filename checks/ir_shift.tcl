set out $::env(IR_OUT)

read_db $::env(IR_ODB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)

# parasitics
if {$::env(IR_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(IR_RCX)
  write_spef $out/typical.spef
  read_spef $out/typical.spef
} else {
  # A placed database has no wires, so nets get the wire RC of the
  # technology LEF's layers. set_layer_rc is left alone, since the grid
  # analysis below would take its resistances.
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}
puts "parasitics $::env(IR_PARASITICS)"
report_parasitic_annotation

# shift activity
if {$::env(IR_VCD) ne ""} {
  read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
}
report_activity_annotation
report_power

# hardened blocks draw their own level's shift power
foreach {inst watts} $::env(IR_BLOCK_POWER) {
  set_pdnsim_inst_power -inst $inst -power $watts
}

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
analyze_power_grid -net VDD -vsrc $out/VDD.vsrc -voltage_file $out/VDD.csv -error_file $out/VDD.rpt

set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VSS -vsrc $out/VSS.vsrc -voltage_file $out/VSS.csv -error_file $out/VSS.rpt
