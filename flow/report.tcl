set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}]
if {$stage eq "3_place"} {
  source $::env(FLOW_DIR)/setup.tcl
} else {
  source $::env(FLOW_DIR)/corners.tcl
  set ::clock_tree_built 1
}
read_db $::env(FLOW_OUT)/$stage.odb
source $platform/setRC.tcl

# routed databases are extracted, the others estimated
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
if {$stage in {5_route 6_final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/$stage.spef

  # capacitance scaled as sign-off scales the nominal rules at each corner
  set source [open $reports/$stage.spef]
  set text [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
      error "report: no *C_UNIT 1 PF line in $reports/$stage.spef"
    }
    set spef [open $reports/$stage.$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
    read_spef -corner $corner $reports/$stage.$corner.spef
    file delete $reports/$stage.$corner.spef
  }
} else {
  estimate_parasitics -placement
}
read_sdc $::env(FLOW_SDC)

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_hold.rpt

set summary [open $reports/${stage}_summary.rpt w]
puts $summary "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "instances [llength [get_cells *]]"

# hold buffers against all standard cells, fill and macros left out
if {$stage ne "3_place"} {
  set cell_area 0.0
  set hold_area 0.0
  set holds 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
    }
  }
  puts $summary "std_cell_area_um2 [format %.0f $cell_area]"
  puts $summary "hold_buffers $holds"
  puts $summary "hold_buffer_area_um2 [format %.0f $hold_area]"
  puts $summary "hold_buffer_share_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]"
  report_clock_skew -setup > $reports/${stage}_skew.rpt
  report_clock_skew -hold >> $reports/${stage}_skew.rpt
}
close $summary
tee -file $reports/${stage}_summary.rpt -append -quiet { report_design_area }
tee -file $reports/${stage}_cells.rpt -quiet { report_cell_usage -verbose }
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

if {$stage eq "6_final"} {
  save_image -width 2400 $reports/6_final.png
} else {
  write_def $::env(FLOW_OUT)/$stage.def
}
