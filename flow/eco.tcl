source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FLOW_OUT)/5_route.odb
source $platform/setRC.tcl
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
read_spef -corner slow $out/5_3_eco_input_slow.spef
read_spef -corner fast $out/5_3_eco_input_fast.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
# The functional constraints hold the scan enable register's output at 0
# too; the flow frees it with the port.
set scan_enable_q [get_pins -quiet {u_clock_ctrl.scan_enable$_DFF_P_/Q}]
if {[llength $scan_enable_q]} { unset_case_analysis $scan_enable_q }
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/pixel_nets.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-$::env(FLOW_TOP_LAYER) -clock Metal2-$::env(FLOW_TOP_LAYER)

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

set summary [open $reports/5_3_eco.rpt w]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary "before setup_wns_ns [format %.3f $setup]"
puts $summary "before hold_wns_ns [format %.3f $hold]"

# In a partition this session reads nominal parasitics, and sign-off's slow
# corner larger ones: the partition's SRAM data inputs met hold here and
# missed by 0.004 ns there. The repair keeps 0.1 ns on hold and on setup.
# At the top it reads sign-off's scaled parasitics (see the extraction
# script) and keeps 0.3 ns on setup, because the reroute and the antenna
# rounds after it cost the merge unit's paths 0.105 ns in release 1.2 (this
# session +0.185 ns, sign-off +0.080 ns).
set margin 0.1
set top_level [llength [get_cells -quiet -filter "ref_name == pcu_chan" *]]
set setup_margin [expr {$top_level ? 0.3 : 0.1}]
set setup_moves "sizeup,swap,buffer"
set signatures_before [pin_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Slews that the routing stage's repair, on global-route parasitics, left
# over the limit or near it once routed. At the top an SRAM data input read
# 0.671 ns at the slow corner against 0.595 ns (u_patch_fifo's high SRAM,
# A_DIN[8], from an sg13g2_buf_1 300 um away), and two clock leaves of
# group 3 that run about 1,000 um to a port register's clock buffer, which
# the clock-tree stage hung on them, gave their registers 294 ps and 180 ps
# of slew at sign-off's typical corner against 150 ps (0.492 ns and 0.310 ns
# at the slow corner here). The buffer or inverter that drives an SRAM input
# over sram_input_slew_ns, or a clock net whose register and SRAM clock pins
# (CLK, A_CLK, B_CLK) see over clock_pin_slew_ns, at the slow corner is sized
# up one step at a time until the slew is under it or the largest size is
# reached; sign-off's typical slews ran at 0.57 to 0.6 times these. This
# runs before the partition leads and port registers are set, which read
# the clock arrivals.
set sram_input_slew_ns 0.45
set clock_pin_slew_ns 0.22
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8
  sg13g2_inv_8 sg13g2_inv_16}
# the STA pin of an instance terminal; OpenDB's names already carry the
# escapes of the bus brackets that get_pins reads
proc eco_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc eco_worst_slew {net clock} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {$clock && ![string match *CLK [[$iterm getMTerm] getName]]} continue
    set pin [eco_pin $iterm]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc eco_size_driver {net limit clock next_size} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![dict exists $next_size [[$driver getMaster] getName]]} { return -1 }
  set steps 0
  while {[eco_worst_slew $net $clock] > $limit && [dict exists $next_size [[$driver getMaster] getName]]} {
    $driver swapMaster [[ord::get_db] findMaster [dict get $next_size [[$driver getMaster] getName]]]
    incr steps
  }
  return $steps
}
set block [ord::get_db_block]
set sized 0
set unsized 0
set seen {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FLOW_GRID_MACROS)} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    set pin [eco_pin $iterm]
    if {$pin eq "" || [get_property $pin slew_max] <= $sram_input_slew_ns} continue
    dict set seen [$net getName] 1
    set before [get_property $pin slew_max]
    set steps [eco_size_driver $net $sram_input_slew_ns 0 $next_size]
    if {$steps < 0} { incr unsized; continue }
    incr sized
    puts [format "eco: %s/%s slew %.3f ns, driver sized up %d steps, now %.3f ns" [$inst getName] [[$iterm getMTerm] getName] \
      $before $steps [get_property $pin slew_max]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match *CLK [[$iterm getMTerm] getName]]} { incr registers }
  }
  if {!$registers} continue
  set before [eco_worst_slew $net 1]
  if {$before <= $clock_pin_slew_ns} continue
  set steps [eco_size_driver $net $clock_pin_slew_ns 1 $next_size]
  if {$steps < 0} { incr unsized; continue }
  incr sized
  puts [format "eco: clock net %s slew %.3f ns, driver sized up %d steps, now %.3f ns" [$net getName] $before $steps \
    [eco_worst_slew $net 1]]
}
puts "eco: $sized slow-slew drivers sized up, $unsized not buffers or inverters"

# Partition clock leads on routed parasitics. The clock-tree stage sets each
# partition's lead on placement parasitics (0.26 to 0.31 ns at the slow
# corner in the release 1.4 build), and routed it came out about 0.65 ns:
# the partitions' port registers, which span 0.66 ns there, arrived up to
# 1.145 ns before the top's mean against 0.5 ns. Each partition clock pin
# gets delay stages here until its registers, at the pin's arrival plus the
# view's insertion, sit partition_lead_ns ahead of the mean of the top's
# pixel-clock registers at the slow corner, and the stage next to the pin
# takes the size that comes nearest. Every path into a partition kept
# 0.31 ns of hold at the fast corner, which the delay leaves positive.
if {$top_level} {
  set partition_lead_ns 0.1
  set block [ord::get_db_block]
  set insertion_file ""
  foreach lib $::env(FLOW_MACRO_LIBS) {
    if {[string match *pcu_chan_slow.lib $lib]} {
      set insertion_file [file rootname $lib].insertion
    }
  }
  set source [open $insertion_file]
  set insertion [string trim [read $source]]
  close $source
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk_pix] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  set top_mean [expr {$total / $count}]
  set stage_master [[ord::get_db] findMaster sg13g2_buf_16]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcu_chan"} continue
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set target [expr {$top_mean - $partition_lead_ns}]
    set partition_arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion}]
    set last ""
    set stage 0
    while {$target - ([get_property [get_pins $name/clk] arrival_max_rise] + $insertion) > 0.05 && $stage < 12} {
      incr stage
      set cell_name "${name}_lead_delay_$stage"
      set net [odb::dbNet_create $block "${cell_name}_net"]
      $net setSigType CLOCK
      set cell [odb::dbInst_create $block $stage_master $cell_name]
      $cell setLocation [expr {[$box xMin] - $stage * [$stage_master getWidth]}] [expr {[$box yMin] - [ord::microns_to_dbu 25.0]}]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$cell findITerm X] connect $net
      set last $cell
    }
    if {$last ne ""} {
      set best_master ""
      set best_error 1e9
      foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $last swapMaster [[ord::get_db] findMaster $size]
        set error [expr {abs([get_property [get_pins $name/clk] arrival_max_rise] + $insertion - $target)}]
        if {$error < $best_error} {
          set best_master $size
          set best_error $error
        }
      }
      $last swapMaster [[ord::get_db] findMaster $best_master]
    }
    puts [format "eco: %s registers at %.3f ns against the top's %.3f ns, %d stages, %.3f ns after them" \
      $name $partition_arrival $top_mean $stage [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion}]]
  }
  global_connect
}

# Top port registers on routed parasitics. The clock-tree stage brings an
# early port register towards its tree's mean on placement parasitics, and
# routed, two output registers of the patch link came out 0.56 ns before
# the mean at sign-off (func, slow) in the first release 1.5 build, against
# 0.5 ns, and two registers into a partition's configuration pins 0.53 ns
# (make check-port-skew). Each top register on a path from or to a port of
# the top or of a partition that the slow corner clocks more than
# port_early_ns before the mean of the pixel-clock registers gets
# sg13g2_buf_2 stages before its clock pin until it is within
# port_settle_ns of the mean. Setup and hold repair follow.
if {$top_level} {
  set port_early_ns 0.3
  set port_settle_ns 0.2
  set partition_inputs {}
  set partition_outputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pcu_chan" *]] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    } else {
      lappend partition_outputs $pin
    }
  }
  set port_cells {}
  foreach cell [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] \
                  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
                  [get_fanin -to $partition_inputs -startpoints_only -only_cells -flat] \
                  [get_fanout -from $partition_outputs -endpoints_only -only_cells -flat]] {
    dict set port_cells [get_full_name $cell] 1
  }
  set port_master [[ord::get_db] findMaster sg13g2_buf_2]
  set port_registers 0
  set delayed 0
  foreach clock_pin [all_registers -clock_pins -clock clk_pix] {
    set name [get_full_name [get_cells -of_objects $clock_pin]]
    set pin [sta::sta_to_db_pin $clock_pin]
    if {![dict exists $port_cells $name] || [[[$pin getInst] getMaster] isBlock]} continue
    incr port_registers
    set early [get_property $clock_pin arrival_max_rise]
    if {$early >= $top_mean - $port_early_ns} continue
    lassign [[$pin getInst] getLocation] x y
    incr delayed
    set stage 0
    while {[get_property $clock_pin arrival_max_rise] < $top_mean - $port_settle_ns && $stage < 6} {
      incr stage
      set cell_name "port_delay_${delayed}_$stage"
      set net [odb::dbNet_create $block "${cell_name}_net"]
      $net setSigType CLOCK
      set cell [odb::dbInst_create $block $port_master $cell_name]
      $cell setLocation [expr {$x - $stage * [$port_master getWidth]}] $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$cell findITerm X] connect $net
    }
    puts [format "eco: port register %s clocked at %.3f ns against a mean of %.3f ns, %d stages, now %.3f ns" \
      $name $early $top_mean $stage [get_property $clock_pin arrival_max_rise]]
  }
  puts "eco: $delayed of $port_registers port registers delayed"
  global_connect
}

if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves
}
if {$hold < $margin} {
  set pixel [pixel_nets]
  if {[llength $pixel]} { set_dont_touch $pixel }
  repair_timing -hold -hold_margin $margin -max_buffer_percent 2
  if {[llength $pixel]} { unset_dont_touch $pixel }
}

# At the top, a fix that the functional repair cannot see. In the test
# modes both sides of the configuration crossing run on the shift clocks of
# the ring and of group 4, whose trees end up to 0.35 ns apart at the fast
# corner, so the crossing's registers meet same-edge hold checks: each
# synchronizer's first stage missed by 0.04 ns in shift, and the held word
# into the pixel side's configuration registers by 0.034 ns (20 of 97 bits,
# in a trial). Each of those registers gets a delay cell at its D input,
# which the 8 ns bound of the functional crossing leaves room for.
if {[llength [get_cells -quiet -filter "ref_name == pcu_chan" *]]} {
  set block [ord::get_db_block]
  set delayed 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_config_cdc\.(u_sync_[a-z_]+\.stage1|pixel_config\\?\[)} [$inst getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {![llength $pin]} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "sync_hold_$delayed" -net_name "sync_hold_net_$delayed"
    incr delayed
  }
  puts "eco: $delayed registers of the configuration crossing delayed"
}

# In the test modes a partition chain's first register takes its scan input
# from the port, whose budget counts from the mean clock arrival, while the
# functional constraints hold scan_in still, so no repair of the flow sees
# that link. With the release 1.4 tree the register of scan_in[1] is
# clocked late and missed hold by 0.023 ns in capture mode at sign-off.
# Every register that a scan input reaches gets a delay cell at its scan
# data pin; the shift period leaves it over 20 ns of setup.
if {!$top_level} {
  set block [ord::get_db_block]
  set delayed 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lassign [$inst getLocation] x y
          insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$inst getName]/SCD"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name "scan_hold_$delayed" -net_name "scan_hold_net_$delayed"
          incr delayed
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
  }
  puts "eco: $delayed scan inputs delayed"
}

# SRAM outputs on their extracted load. A merge table output whose register
# sits 250 um along the stack read 64.1 fF at sign-off against its 64 fF
# limit, where global routing had estimated it under half that. Each SRAM
# output net over 80% of the limit gets a buffer beside its pin.
if {$top_level} {
  set block [ord::get_db_block]
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FLOW_GRID_MACROS)} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [get_nets -of_objects [get_pins $pin]]
      sta::with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
      if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> load - high]} {
        error "no capacitance for $pin"
      }
      if {$high ne ""} {
        set load $high
      }
      if {$load <= 0.8 * 0.064} continue
      set box [$iterm getBBox]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name "sram_output_$buffered" -net_name "sram_output_net_$buffered"
      incr buffered
    }
  }
  puts "eco: $buffered SRAM outputs buffered"
}

# pins and gates that the repairs took away from their diodes
source $::env(FLOW_DIR)/block_diodes.tcl
block_diodes $::env(FLOW_GRID_MACROS) pcu_chan

# only new and resized cells move
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, moved or were resized lose their wires
set after [pin_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
global_connect
puts $summary "rerouted_nets $rerouted"

if {$rerouted} {
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set source [open $reports/5_3_eco_drc.rpt]
  puts $summary "drc_markers [regexp -all -line {^violation type} [read $source]]"
  close $source
}

# Rerouted nets can break antenna ratios again, and the top's rounds are run
# here rather than after its detailed route (see the route stage): each round
# adds diodes and routes the touched nets again, up to five rounds.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 5} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route -output_drc $reports/5_3_eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
puts $summary "antenna_rounds $antenna_rounds"
if {$antenna_rounds} {
  set source [open $reports/5_3_eco_antenna_drc.rpt]
  puts $summary "drc_markers_after_antenna_rounds [regexp -all -line {^violation type} [read $source]]"
  close $source
}

# what the rounds leave: a diode beside each gate that still breaks the rule
source $::env(FLOW_DIR)/gate_diodes.tcl
set gate_rounds 0
while {[check_antennas -report_file $reports/5_3_eco_gate_antennas.rpt] > 0 && $gate_rounds < 2} {
  set added [gate_diodes $reports/5_3_eco_gate_antennas.rpt]
  puts $summary "gate_diodes $added"
  detailed_route -output_drc $reports/5_3_eco_gate_drc.rpt -droute_end_iter 64 -verbose 1
  set source [open $reports/5_3_eco_gate_drc.rpt]
  puts $summary "drc_markers_after_gate_diodes [regexp -all -line {^violation type} [read $source]]"
  close $source
  incr gate_rounds
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt
global_connect
close $summary
write_db $out/5_3_eco.odb
