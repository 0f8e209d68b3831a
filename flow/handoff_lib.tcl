# one corner per session, or every view gets the slow clock-to-output
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# the view is written without port drivers, which write_timing_model would
# otherwise fold into every arc
set name [file rootname [file tail $::env(HANDOFF_LIB)]]
set path $::env(HANDOFF_WORK)/$name.sdc
set source [open $::env(HANDOFF_SDC)]
set sdc [open $path w]
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} continue
  puts $sdc $line
}
close $source
close $sdc

# propagated clocks, so that the view carries the tree's latency
set ::clock_tree_built 1
read_sdc $path

write_timing_model -library_name $name $::env(HANDOFF_LIB)
