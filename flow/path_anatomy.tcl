set usage "set argv {-odb DB -spef F -sdc SDC -libs {LIB ...} ?-paths N?} before sourcing"
array set option {-paths 20}
if {![info exists argv] || [llength $argv] % 2} {
  error "path_anatomy: $usage"
}
foreach {name value} $argv {
  if {$name ni {-odb -spef -sdc -libs -paths}} {
    error "path_anatomy: unknown argument $name; $usage"
  }
  set option($name) $value
}
foreach name {-odb -spef -sdc -libs} {
  if {![info exists option($name)]} {
    error "path_anatomy: $name missing; $usage"
  }
}

foreach library $option(-libs) {
  read_liberty $library
}
read_db $option(-odb)
read_spef $option(-spef)
set ::clock_tree_built 1
read_sdc $option(-sdc)
set_propagated_clock [all_clocks]

# the SRAM column of the centre region, from the SRAMs at the top
set block [ord::get_db_block]
set column_left 1e9
set column_right -1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  set column_left [expr {min($column_left, [ord::dbu_to_microns [$box xMin]])}]
  set column_right [expr {max($column_right, [ord::dbu_to_microns [$box xMax]])}]
}
puts [format "sram column x %.1f to %.1f um" $column_left $column_right]

# each path: cell and wire delay, the cells' spread and wire length between stages
package require json
set report [file tempfile json_path]
close $report
report_checks -path_delay max -group_path_count $option(-paths) -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format json > $json_path
set source [open $json_path]
set text [read $source]
close $source
file delete $json_path

# warnings land ahead of the report; recovery and removal checks are left out
set text [string range $text [string first "\{\"checks\"" $text] end]
set paths {}
foreach path [dict get [json::json2dict $text] checks] {
  if {[dict get $path path_group] ne "asynchronous"} {
    lappend paths $path
  }
}
set paths [lrange [lsort -real -index end [lmap path $paths {list $path [dict get $path slack]}]] 0 [expr {$option(-paths) - 1}]]
set paths [lmap entry $paths {lindex $entry 0}]
if {![llength $paths]} {
  error "path_anatomy: no timed path"
}

puts "rank slack_ns start end stages cell_ns wire_ns span_x_um span_y_um manhattan_um crosses_column"
set rank 0
foreach path $paths {
  incr rank
  set cell 0.0
  set wire 0.0
  set previous ""
  set xs {}
  set ys {}
  set manhattan 0.0
  set previous_place {}
  set stages 0
  foreach point [dict get $path source_path] {
    set instance [expr {[dict exists $point instance] ? [dict get $point instance] : ""}]
    set time [dict get $point arrival]
    set place {}
    if {$instance ne ""} {
      set place [list [expr {[dict get $point x] * 1e6}] [expr {[dict get $point y] * 1e6}]]
    }
    if {$previous ne ""} {
      lassign $previous previous_instance previous_time
      set step [expr {($time - $previous_time) * 1e9}]
      if {$instance ne "" && $instance eq $previous_instance} {
        set cell [expr {$cell + $step}]
        incr stages
      } else {
        set wire [expr {$wire + $step}]
        if {[llength $place] && [llength $previous_place]} {
          set manhattan [expr {$manhattan + abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
        }
      }
    }
    if {[llength $place]} {
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
      set previous_place $place
    }
    set previous [list $instance $time]
  }
  set crosses 0
  foreach x $xs {
    if {$x < $column_left} { set crosses [expr {$crosses | 1}] }
    if {$x > $column_right} { set crosses [expr {$crosses | 2}] }
  }
  puts [format "%d %.3f %s %s %d %.3f %.3f %.1f %.1f %.1f %s" $rank [expr {[dict get $path slack] * 1e9}] \
    [dict get $path startpoint] [dict get $path endpoint] $stages $cell $wire \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    $manhattan [expr {$crosses == 3 ? "yes" : "no"}]]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3
