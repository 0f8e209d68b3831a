set usage "set argv {-corner slow|fast -mode MODE -top V -top_spef F -sdc SDC (-view LIB | -partition V -partition_spef F)} before sourcing"
if {![info exists argv] || [llength $argv] % 2} {
  error "view_boundary: $usage"
}
array set option {}
foreach {name value} $argv {
  if {$name ni {-corner -mode -top -top_spef -sdc -view -partition -partition_spef}} {
    error "view_boundary: unknown argument $name; $usage"
  }
  set option($name) $value
}
foreach name {-corner -mode -top -top_spef -sdc} {
  if {![info exists option($name)]} {
    error "view_boundary: $name missing; $usage"
  }
}
set flat [info exists option(-partition)]
if {$flat == [info exists option(-view)] || $flat != [info exists option(-partition_spef)]} {
  error "view_boundary: give either the view or the partition netlist with its SPEF; $usage"
}

# libraries of the corner
switch $option(-corner) {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "view_boundary: corner $option(-corner) is neither slow nor fast" }
}
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $sram_lib/${macro}_$sram_corner.lib
}
if {!$flat} {
  lappend libraries $option(-view)
}
set files [concat $libraries $option(-top) $option(-top_spef) $option(-sdc)]
if {$flat} {
  lappend files $option(-partition) $option(-partition_spef)
}
foreach file $files {
  if {![file readable $file]} {
    error "view_boundary: cannot read $file"
  }
}

foreach library $libraries {
  read_liberty $library
}
if {$flat} {
  read_verilog $option(-partition)
}
read_verilog $option(-top)
link_design fenugreek_pcu

set partitions [get_cells -filter "ref_name == pcu_chan" *]
if {[llength $partitions] != 4} {
  error "view_boundary: [llength $partitions] instances of pcu_chan at the top, expected 4"
}
read_spef $option(-top_spef)
if {$flat} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $option(-partition_spef)
  }
}
set ::clock_tree_built 1
read_sdc $option(-sdc)
set_propagated_clock [all_clocks]

proc worst {args} {
  set ends [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# The port budgets count from the register at the mean clock arrival, and
# the two sessions see different registers, so paths from and to the top's
# ports are left out: only paths between the top's registers and the
# partitions are compared.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# worst setup and hold slack through each boundary pin; the view ends an
# input path at the pin, where flat timing goes on to the register
set source [expr {$flat ? "flat" : "view"}]
puts "view_boundary $source $option(-mode) $option(-corner)"
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach pin [get_pins $name/*] {
    set port_name [string range [get_full_name $pin] [string length $name/] end]
    set direction [get_property $pin direction]
    if {$port_name eq "clk" || $direction ni {input output}} continue
    if {$direction eq "input"} {
      set class input
      set selection [list [expr {$flat ? "-through" : "-to"}] $pin]
    } else {
      set class output
      set selection [list -through $pin]
    }
    foreach {check side} {setup max hold min} {
      set slack [worst {*}$selection -path_delay $side]
      if {$slack ne ""} {
        puts "slack $class $check $name/$port_name $slack"
      }
    }
  }
}

# clock insertion: the view session gives the arrival at each partition's
# clock pin, the flat one the mean arrival at its registers
foreach partition $partitions {
  set name [get_full_name $partition]
  if {!$flat} {
    puts [format "clock_pin %s %.4f" $name [get_property [get_pins $name/clk] arrival_max_rise]]
    continue
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match $name/* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "view_boundary: no register clock pin found in $name"
  }
  puts [format "registers %s %.4f %d" $name [expr {$total / $count}] $count]
}
puts "view_boundary done"
