# One corner per session. write_timing_model gives no arcs for ports timed
# against clocks generated inside the block, so the scan ports' arcs are
# measured here against clk_test and written into its view.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# no port drivers, no uncertainty and no scan port budgets; the scan ports get
# bare delays against their group's shift clock below
set name [file rootname [file tail $::env(HANDOFF_LIB)]]
set path $::env(HANDOFF_WORK)/$name.sdc
set source [open $::env(HANDOFF_SDC)]
set sdc [open $path w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_clock_uncertainty)} $line]} continue
  if {[regexp {^\s*set_(input|output)_delay .*scan_(in|out)} $line]} continue
  puts $sdc $line
}
close $source
close $sdc

set ::clock_tree_built 1
read_sdc $path

# chains 2g and 2g+1 shift on clk_shift<g>
set chains {}
for {set group 0} {$group < 5} {incr group} {
  foreach chain [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
    set_input_delay 0 -clock clk_shift$group [get_ports "scan_in\[$chain\]"]
    set_output_delay 0 -clock clk_shift$group [get_ports "scan_out\[$chain\]"]
    dict set chains $chain clk_shift$group
  }
}

proc worst_end {args} {
  set ends [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    error "no timed path for $args"
  }
  return [lindex $ends 0]
}

proc ns {seconds} {
  format %.5f [sta::time_sta_ui $seconds]
}

proc scalar {group value} {
  return "        $group\(scalar\) \{\n          values(\"$value\");\n        \}\n"
}

# Input arcs count from the clk_test edge that makes the shift edge, so the
# setup value is the period less the setup slack and the hold value the
# negative hold slack.
set arcs {}
dict for {chain clock} $chains {
  set period [get_property [get_clocks $clock] period]
  set rise_time [lindex [[sta::find_clock $clock] waveform] 0]

  set port "scan_in\[$chain\]"
  set text ""
  foreach {type side} {setup_rising max hold_rising min} {
    set text "$text      timing() \{\n        related_pin : \"clk_test\";\n        timing_type : $type;\n"
    foreach transition {rise fall} {
      set end [worst_end -${transition}_from [get_ports $port] -path_delay $side]
      set slack [sta::time_sta_ui [$end slack]]
      set value [expr {$side eq "max" ? $period - $slack : -$slack}]
      set text "$text[scalar ${transition}_constraint [format %.5f $value]]"
    }
    set text "$text      \}\n"
  }
  dict set arcs $port $text

  set port "scan_out\[$chain\]"
  set text ""
  foreach {type side} {rising_edge max rising_edge min} {
    set text "$text      timing() \{\n        related_pin : \"clk_test\";\n        timing_type : $type;\n"
    if {$side eq "min"} {
      set text "$text        min_delay_arc : true;\n"
    }
    foreach transition {rise fall} {
      set end [worst_end -${transition}_to [get_ports $port] -path_delay $side]
      set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui $rise_time]}]
      set slew [get_property [get_ports $port] slew_${side}_$transition]
      set text "$text[scalar cell_$transition [format %.5f $delay]][scalar ${transition}_transition [format %.5f $slew]]"
    }
    set text "$text      \}\n"
  }
  dict set arcs $port $text
}

set bare $::env(HANDOFF_WORK)/$name.bare.lib
write_timing_model -library_name $name $bare

# arcs go in after each scan pin's capacitance
set source [open $bare]
set lib [open $::env(HANDOFF_LIB) w]
set pin ""
set placed 0
foreach line [split [read $source] \n] {
  puts $lib $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {$pin ne "" && [dict exists $arcs $pin] && [regexp {^\s*capacitance\s*:} $line]} {
    puts -nonewline $lib [dict get $arcs $pin]
    set pin ""
    incr placed
  }
}
close $source
close $lib
if {$placed != [dict size $arcs]} {
  error "arcs placed on $placed of [dict size $arcs] scan pins"
}
puts "$name: scan arcs on $placed pins"
