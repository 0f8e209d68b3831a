set usage "set argv {-corner slow|fast -mode func|shift|capture -top V -partition V -sdc SDC ?-top_spef F -partition_spef F?} before sourcing"
set required {-corner -mode -top -partition -sdc}
array set option {-top_spef "" -partition_spef ""}
if {![info exists argv] || [llength $argv] % 2} {
  error "flat_timing: $usage"
}
foreach {name value} $argv {
  if {$name ni [concat $required -top_spef -partition_spef]} {
    error "flat_timing: unknown argument $name; $usage"
  }
  set option($name) $value
}
foreach name $required {
  if {![info exists option($name)]} {
    error "flat_timing: $name missing; $usage"
  }
}
if {($option(-top_spef) eq "") != ($option(-partition_spef) eq "")} {
  error "flat_timing: give the SPEF of both levels or of neither"
}

# libraries of the corner
set corner $option(-corner)
set mode $option(-mode)
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "flat_timing: corner $corner is neither slow nor fast" }
}
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $sram_lib/${macro}_$sram_corner.lib
}

foreach file [concat $libraries $option(-top) $option(-partition) $option(-sdc) $option(-top_spef) $option(-partition_spef)] {
  if {![file readable $file]} {
    error "flat_timing: cannot read $file"
  }
}

foreach library $libraries {
  read_liberty $library
}

# both levels, linked flat
read_verilog $option(-partition)
read_verilog $option(-top)
link_design fenugreek_pcu

set partitions [get_cells -filter "ref_name == pcu_chan" *]
if {[llength $partitions] != 4} {
  error "flat_timing: [llength $partitions] instances of pcu_chan at the top, expected 4"
}

# parasitics, the partition's once for each instance
if {$option(-top_spef) ne ""} {
  read_spef $option(-top_spef)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $option(-partition_spef)
  }
  set ::clock_tree_built 1
} else {
  puts "note: no SPEF, so wires are not counted and clocks are ideal"
  set ::clock_tree_built 0
}

read_sdc $option(-sdc)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# reports
puts "flat timing, mode $mode, corner $corner"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
puts [format "summary %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
