set usage "set argv {-corner slow|fast -mode func|shift|capture -top V -partition V -sdc SDC -partition_spef F ?-top_spef F?} before sourcing"

# Port registers of a block with macros must lie within 3% of their clock's
# period or 500 ps of the mean arrival at the block's own registers, whichever
# is larger (sign-off command help, timing, clocks item).
set limit_share 0.03
set limit_floor 0.500

# an unused output (an SRAM's spare data bits) has no wire to extract
proc has_loads {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

proc give_up {text} {
  global option
  puts "port_skew: $text"
  puts [format "summary %s %s ERROR" $option(-mode) $option(-corner)]
  exit 2
}

# arguments
array set option {-mode ? -corner ? -top_spef ""}
set required {-corner -mode -top -partition -sdc -partition_spef}
if {![info exists argv] || [llength $argv] % 2} {
  give_up $usage
}
foreach {name value} $argv {
  if {$name ni [concat $required -top_spef]} {
    give_up "unknown argument $name; $usage"
  }
  set option($name) $value
}
foreach name $required {
  if {![info exists option($name)]} {
    give_up "$name missing; $usage"
  }
}
set mode $option(-mode)
set corner $option(-corner)
set ideal_top [expr {$option(-top_spef) eq ""}]

# libraries of the corner
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { give_up "corner $corner is neither slow nor fast" }
}
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

foreach file [concat $libraries $option(-top) $option(-partition) $option(-sdc) $option(-top_spef) $option(-partition_spef)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

proc level_of {name} {
  global partitions
  foreach partition $partitions {
    if {[string equal -length [string length $partition/] $partition/ $name]} {
      return $partition
    }
  }
  return top
}

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }

  # both levels, linked flat
  read_verilog $option(-partition)
  read_verilog $option(-top)
  link_design fenugreek_pcu

  set partitions [lsort [lmap cell [get_cells -filter "ref_name == pcu_chan" *] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    give_up "[llength $partitions] instances of pcu_chan at the top, expected 4"
  }

  # parasitics, the partition's once for each instance
  if {!$ideal_top} {
    read_spef $option(-top_spef)
  }
  foreach partition $partitions {
    read_spef -path $partition $option(-partition_spef)
  }

  # Every driver with a net must be annotated, inside the partitions always
  # and at the top once its SPEF is given. Nets that cross a partition's pins
  # are only partly annotated and are not counted here.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set section none
  set missing {}
  foreach line $annotation {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section drivers
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {$section eq "drivers" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        give_up "annotation report names $name, which is neither a pin nor a port"
      } elseif {[sta::Pin_is_top_level_port $pin]} {
        set connected [expr {[sta::find_net $name] ne "NULL"}]
      } else {
        set net [sta::Pin_net $pin]
        set connected [expr {$net ne "NULL" && [has_loads $net]}]
      }
      if {$connected && ([level_of $name] ne "top" || !$ideal_top)} {
        lappend missing $name
      }
    } elseif {$section ne "partial" && [string trim $line] ne ""} {
      give_up "cannot read the annotation report line '$line'"
    }
  }
  if {$section eq "none"} {
    give_up "the annotation report is empty"
  }
  if {[llength $missing]} {
    give_up "[llength $missing] drivers have no parasitics, for example [lindex $missing 0], so a SPEF does not match its netlist"
  }

  if {!$ideal_top} {
    set ::clock_tree_built 1
  }
  read_sdc $option(-sdc)

  # Until the top is routed its clocks are ideal. The partition clock pins
  # then get a zero slew, and each partition register is counted from its
  # partition's clock pin, so that the unbuffered top nets add nothing.
  set entry {}
  if {$ideal_top} {
    foreach partition $partitions {
      set pins [get_pins -of_objects [sta::find_net $partition/clk]]
      if {![llength $pins]} {
        give_up "$partition/clk reaches no cell"
      }
      dict set entry $partition $pins
      set_assigned_transition 0.0 $pins
    }
    puts "note: no top SPEF, so the top's clocks are ideal and only the partitions' own trees are counted"
  }
  set_propagated_clock [all_clocks]
  sta::find_timing
} message]} {
  give_up $message
}

# clock and arrival of the rising edge, midway between early and late
proc arrival {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return [list "" [llength $clocks]]
  }
  set clock [lindex $clocks 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return [list "" "no arrival"]
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [list [get_name $clock] [expr {($early + $late) / 2.0 - $edge}]]
}

if {[catch {
  # every register and macro clock pin
  set clock_pins {}
  set macro_instances {}
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    dict lappend clock_pins $instance $pin
    if {[get_property [$pin instance] ref_name] in $macros} {
      dict set macro_instances $instance 1
    }
  }

  set entry_arrival {}
  dict for {partition pins} $entry {
    lassign [arrival [lindex $pins 0]] clock time
    if {$clock eq ""} {
      give_up "$partition/clk has no single clock arrival ($time)"
    }
    dict set entry_arrival $partition $clock $time
  }

  # insertion delay of each register from its clock's source port
  set latency {}
  set unclocked {}
  dict for {instance pins} $clock_pins {
    if {[dict exists $macro_instances $instance]} continue
    lassign [arrival [lindex $pins 0]] clock time
    if {$clock eq ""} {
      dict set unclocked $instance $time
      continue
    }
    set level [level_of $instance]
    if {$ideal_top && $level eq "top"} {
      set time 0.0
    } elseif {$ideal_top} {
      if {![dict exists $entry_arrival $level $clock]} {
        dict set unclocked $instance "clock $clock not at $level/clk"
        continue
      }
      set time [expr {$time - [dict get $entry_arrival $level $clock]}]
    }
    dict set latency $instance [list $clock $time]
  }

  # mean at the top's own registers, for each clock
  set sums {}
  dict for {instance value} $latency {
    if {[level_of $instance] ne "top"} continue
    lassign $value clock time
    dict lappend sums $clock $time
  }
  set clocks {}
  puts [format "port register skew, mode %s, corner %s" $mode $corner]
  puts ""
  puts [format "%-16s %9s %9s %10s %10s" clock period limit registers mean]
  foreach clock [lsort [dict keys $sums]] {
    set times [dict get $sums $clock]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max($limit_share * $period, $limit_floor)}]
    dict set clocks $clock [list $mean $limit]
    puts [format "%-16s %9.3f %9.3f %10d %10.3f" $clock $period $limit [llength $times] $mean]
  }
  puts ""

  # registers on the paths through each partition pin
  puts [format "%-8s %-20s %-9s %9s %9s %9s %8s  %s" instance port side registers earliest latest skew "worst register"]
  set worst {}
  set ports 0
  set checked {}
  set failing {}
  set ignored {}
  set ignored_example {}
  set no_mean {}
  set macro_hits {}
  foreach partition $partitions {
    foreach port_pin [get_pins -of_objects [get_cells $partition]] {
      set port [string range [get_full_name $port_pin] [string length $partition/] end]
      if {$port eq "clk"} continue
      incr ports
      set net [sta::find_net $partition/$port]
      set inside [expr {$net eq "NULL" ? {} : [get_pins -of_objects $net]}]
      set found {}
      if {[llength $inside]} {
        set reached [concat [get_fanin -to $inside -flat -startpoints_only -trace_arcs enabled] \
                            [get_fanout -from $inside -flat -endpoints_only -trace_arcs enabled]]
        foreach pin $reached {
          if {[sta::Pin_is_top_level_port $pin]} continue
          set instance [get_full_name [$pin instance]]
          if {[dict exists $macro_instances $instance]} {
            dict set macro_hits $instance 1
            continue
          }
          if {![dict exists $clock_pins $instance]} {
            set cell [get_property [$pin instance] ref_name]
            dict incr ignored $cell
            if {![dict exists $ignored_example $cell]} {
              dict set ignored_example $cell [get_full_name $pin]
            }
            continue
          }
          set side [expr {[level_of $instance] eq $partition ? "partition" : [level_of $instance]}]
          dict set found $side $instance 1
        }
      }
      if {![dict size $found]} {
        puts [format "%-8s %-20s %-9s %9d" $partition $port none 0]
        continue
      }
      foreach side [lsort [dict keys $found]] {
        set earliest ""
        set latest ""
        set side_worst {}
        foreach instance [dict keys [dict get $found $side]] {
          if {[dict exists $unclocked $instance]} {
            if {![dict exists $failing $instance]} {
              puts "FAIL $partition/$port $side register $instance has no clock arrival ([dict get $unclocked $instance])"
            }
            dict set failing $instance 1
            continue
          }
          lassign [dict get $latency $instance] clock time
          if {![dict exists $clocks $clock]} {
            dict set no_mean $clock 1
            continue
          }
          lassign [dict get $clocks $clock] mean limit
          set skew [expr {$time - $mean}]
          set margin [expr {$limit - abs($skew)}]
          dict set checked $instance 1
          set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
          set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
          set record [list $margin $skew $limit $clock $time $instance $partition/$port $side]
          if {![llength $side_worst] || $margin < [lindex $side_worst 0]} {
            set side_worst $record
          }
          if {$margin < 0} {
            dict set failing $instance 1
          }
        }
        if {![llength $side_worst]} continue
        lassign $side_worst margin skew limit clock time instance
        puts [format "%-8s %-20s %-9s %9d %9.3f %9.3f %+8.3f  %s (%s)%s" $partition $port $side \
          [dict size [dict get $found $side]] $earliest $latest $skew $instance $clock [expr {$margin < 0 ? " FAIL" : ""}]]
        if {![llength $worst] || $margin < [lindex $worst 0]} {
          set worst $side_worst
        }
      }
    }
  }
  puts ""

  if {[dict size $ignored]} {
    set counts [lmap {cell count} $ignored {format "%d %s (%s)" $count $cell [dict get $ignored_example $cell]}]
    puts "note: path ends that are no register were left out: [join $counts {, }]"
  }
  if {[dict size $macro_hits]} {
    puts "note: [dict size $macro_hits] SRAM macros are on port paths and were left out, being no registers"
  }
  if {[dict size $no_mean]} {
    give_up "clocks with port registers but no register at the top: [lsort [dict keys $no_mean]]"
  }
  if {![dict size $checked]} {
    give_up "no register found on any partition port path"
  }

  lassign $worst margin skew limit clock time instance port side
  puts [format "worst %s %s register %s clock %s arrival %.3f skew %+.3f limit %.3f" $port $side $instance $clock $time $skew $limit]
  set failures [dict size $failing]
  puts [format "summary %s %s ports %d registers %d failing %d worst_skew %+.3f limit %.3f %s%s" $mode $corner $ports \
    [dict size $checked] $failures $skew $limit [expr {$failures ? "FAIL" : "PASS"}] [expr {$ideal_top ? " (ideal top clocks)" : ""}]]
} message]} {
  give_up $message
}

if {$failures} {
  exit 1
}
