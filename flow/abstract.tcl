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

write_timing_model -library_name pcu_chan_$corner $out/pcu_chan_$corner.lib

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
