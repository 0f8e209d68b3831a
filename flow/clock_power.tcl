# Settings come from CP_DB, CP_SDC, CP_LIBS (typical, standard cells first),
# CP_SPEF and CP_ACTIVITY (both optional) and CP_OUT; make power-record sets
# them. Groups follow the sign-off command's power figure, and cells that the
# activity file does not name take what the timer propagates from the clocks.
foreach lib $::env(CP_LIBS) { read_liberty $lib }
read_db $::env(CP_DB)
set ::clock_tree_built 1
read_sdc $::env(CP_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set parasitics placement
if {[info exists ::env(CP_SPEF)] && $::env(CP_SPEF) ne ""} {
  read_spef $::env(CP_SPEF)
  set parasitics extracted
} else {
  source $::env(FLOW_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}
set activity none
if {[info exists ::env(CP_ACTIVITY)] && $::env(CP_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(CP_ACTIVITY)
  set activity workload
}
set out [open $::env(CP_OUT) w]
puts $out "database $::env(CP_DB)"
puts $out "parasitics $parasitics, activity $activity"

set block [ord::get_db_block]
proc plain {object} { string map {\\ {}} [get_full_name $object] }
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set clock_cells [plain [$pin instance]] 1 }
}
set registers {}
foreach inst [all_registers -cells] { dict set registers [plain $inst] 1 }

set power {clock 0.0 sequential 0.0 macro 0.0 combinational 0.0}
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![string match sg13g2_* [get_property $inst ref_name]]} {
    set group macro
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } else {
    set group combinational
  }
  dict set power $group [expr {[dict get $power $group] + $total}]
}
set sum 0.0
dict for {group value} $power {
  puts $out [format "power %-14s %8.3f mW" $group [expr {$value * 1e3}]]
  set sum [expr {$sum + $value}]
}
puts $out [format "power %-14s %8.3f mW" total [expr {$sum * 1e3}]]

# tree levels: a clock cell's level counts the clock cells above it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc level_of {inst} {
  global clock_cells levels
  set name [$inst getName]
  if {[dict exists $levels $name]} { return [dict get $levels $name] }
  set level 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [dict exists $clock_cells [$driver getName]]} {
      set level [expr {[level_of $driver] + 1}]
      break
    }
  }
  dict set levels $name $level
  return $level
}
set levels {}
set by_level {}
foreach name [dict keys $clock_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  if {[[$inst getMaster] isBlock]} continue
  set level [level_of $inst]
  set sinks 0
  set register_sinks 0
  set load 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      incr sinks
      set master [[$sink getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock]} { incr register_sinks }
    }
  }
  dict lappend by_level $level [list [[$inst getMaster] getName] $sinks $register_sinks]
}
puts $out "level cells sinks_per_cell register_sinks masters"
foreach level [lsort -integer [dict keys $by_level]] {
  set cells [dict get $by_level $level]
  set masters {}
  set sinks 0
  set register_sinks 0
  foreach cell $cells {
    lassign $cell master count registers_here
    dict incr masters $master
    incr sinks $count
    incr register_sinks $registers_here
  }
  set names {}
  foreach master [lsort [dict keys $masters]] { lappend names "$master:[dict get $masters $master]" }
  puts $out [format "%5d %5d %14.2f %14d %s" $level [llength $cells] [expr {double($sinks) / [llength $cells]}] $register_sinks [join $names " "]]
}

# clock pins of the registers: arrival and slew at the typical corner
set arrivals {}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  lappend arrivals $arrival
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} { set worst_slew $slew }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals { set total [expr {$total + $arrival}] }
puts $out [format "register clock pins %d: arrival min %.3f mean %.3f max %.3f ns, worst slew %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end] [expr {$worst_slew * 1e3}]]
close $out
