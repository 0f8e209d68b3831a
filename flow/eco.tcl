# Repair on extracted parasitics in the routing session: a routed database
# read back into a new session gave the detailed router over 100,000 false
# shorts and min-area faults on the kept wires, so the rounds below stay in
# the session that routed them.
set out $::env(FLOW_OUT)
set reports $out/reports

# extracted parasitics of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_2_route.spef
read_spef -corner slow $out/5_2_route.spef
read_spef -corner fast $out/5_2_route.spef

set summary [open $reports/5_3_eco.rpt w]
puts $summary "before setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "before hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_before.rpt

proc pin_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Sign-off extracts at the slow corner with the larger RC rules and 5% net
# derate, so the repair here keeps margins: 20% on slew and capacitance and
# 0.15 ns on setup.
set before [pin_signatures]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.15 -sequence unbuffer,sizeup,swap,buffer
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# nets whose pins changed, moved or were resized lose their wires and are
# routed again
set after [pin_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

puts "rerouting $rerouted nets"
global_route -end_incremental
global_connect

detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas are judged on the detailed wires, where the detours round the
# SRAMs break ratios that the global route met. Each round adds diodes and
# routes the touched nets again.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt
global_connect

set source [open $reports/5_3_eco_drc.rpt]
puts $summary "drc_markers [regexp -all -line {^violation type} [read $source]]"
close $source
puts $summary "rerouted_nets $rerouted"
puts $summary "antenna_rounds $antenna_rounds"
close $summary
