set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_PLATFORM)
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_OUT)

# one corner per session, or every view gets the slow clock-to-output
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}} $corner]
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty [string map [list slow_1p08V_125C [lindex $suffix 1]] $lib]
}
read_db $out/6_final.odb

# each corner's view on that corner's parasitics, scaled as sign-off scales
# the kit's nominal rules: 1.12 times the capacitance at slow, 0.88 at fast
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/abstract_$corner.nominal.spef
set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
set source [open $out/abstract_$corner.nominal.spef]
set text [read $source]
close $source
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "abstract: no *C_UNIT 1 PF line in the extracted SPEF"
}
set spef [open $out/abstract_$corner.spef w]
puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
close $spef
file delete $out/abstract_$corner.nominal.spef
read_spef $out/abstract_$corner.spef

# the view is written without port drivers, which write_timing_model would
# otherwise fold into every arc, and with the scan ports free, so that the
# top's test modes see their arcs
set source [open $::env(FLOW_SDC)]
set sdc [open $out/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line] || [regexp {^set_case_analysis .*scan_} $line]} continue
  puts $sdc $line
}
close $source
close $sdc

# propagated clocks, so that the view carries the tree's latency for the top's tree
set ::clock_tree_built 1
read_sdc $out/abstract_$corner.sdc

write_timing_model -library_name pcu_chan_$corner $out/pcu_chan_$corner.bare.lib

# write_timing_model leaves the 5% derates out of the view's checks, so the
# top read input setup up to 0.36 ns better than flat timing. The setup
# checks are measured again with the derates on, from input delays of 0,
# without uncertainty, which is the top's, and with test_mode free, so that
# one view serves every mode. The hold checks stay as written: derated as
# well, they put 54 delay cells before channel 3's pixel ports, and global
# routing overflowed in the north row. They read up to 0.05 ns better than
# flat timing at the fast corner. The output arcs stay underated, since the
# top derates a view's arcs as it does any cell's.
set clock [get_clocks clk_pix]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
unset_case_analysis [get_ports test_mode]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk test_mode VDD VSS}} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock $clock $data_inputs

set checks {}
foreach port $data_inputs {
  if {![llength [sta::find_timing_paths -from $port -group_path_count 1 -endpoint_path_count 1]]} continue
  foreach transition {rise fall} {
    set ends [sta::find_timing_paths -${transition}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "abstract: no path from a [get_full_name $port] $transition"
      continue
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    dict set checks [get_full_name $port] setup_rising $transition [format %.5f [expr {$period - $slack}]]
  }
}

set source [open $out/pcu_chan_$corner.bare.lib]
set lib [open $out/pcu_chan_$corner.lib w]
set pin ""
set type ""
set replaced 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {$pin ne "" && [dict exists $checks $pin $type] && [regexp {^(\s*)(rise|fall)_constraint\(} $line -> indent transition]} {
    set pending [dict get $checks $pin $type $transition]
  } elseif {[info exists pending] && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
    set line "${indent}values(\"$pending\");"
    unset pending
    incr replaced
  }
  puts $lib $line
}
close $source
close $lib
set expected 0
dict for {port types} $checks {
  dict for {type transitions} $types {
    incr expected [dict size $transitions]
  }
}
if {$replaced != $expected} {
  error "abstract: $replaced of $expected input setup checks replaced"
}
puts "abstract: $replaced input setup checks measured with derates"
file delete $out/pcu_chan_$corner.bare.lib

# mean clock arrival at the registers, which the top's tree allows for
set total 0.0
set pins [all_registers -clock_pins]
foreach pin $pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set insertion [open $out/pcu_chan_$corner.insertion w]
puts $insertion [format %.4f [expr {$total / [llength $pins]}]]
close $insertion
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pcu_chan.lef
}
