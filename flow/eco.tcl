source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FLOW_OUT)/5_route.odb
source $platform/setRC.tcl
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
read_spef -corner slow $out/5_3_eco_input.spef
read_spef -corner fast $out/5_3_eco_input.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/scan_enable.tcl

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

# Sign-off's slow corner reads larger wire RC than this extraction: the
# partition's SRAM data inputs met hold here and missed by 0.004 ns there,
# and at the top the merge unit's paths read 0.55 ns worse there. The repair
# keeps 0.1 ns on hold, and on setup 0.1 ns in a partition and 0.6 ns at the
# top.
set margin 0.1
set setup_margin [expr {[llength [get_cells -quiet -filter "ref_name == pcu_chan" *]] ? 0.6 : 0.1}]
set before [pin_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,buffer
}
if {$hold < $margin} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent 2
}

# At the top, two fixes that the functional repair cannot see. In the test
# modes both sides of each configuration synchronizer run on clk_shift4, so
# its first stage meets a same-edge hold check (-0.04 ns at the fast corner
# in shift): each first stage gets a delay cell, which the 8 ns bound of the
# functional crossing leaves room for. The pixel valid and start-of-line
# nets are kept out of repair and ran 1.2 mm from a size-1 port buffer to
# the partitions' north-edge pins (3.15 ns of slew at the slow corner): their
# drivers are sized up.
if {[llength [get_cells -quiet -filter "ref_name == pcu_chan" *]]} {
  set block [ord::get_db_block]
  set delayed 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_config_cdc\.u_sync_[a-z_]+\.stage1} [$inst getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {![llength $pin]} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "sync_hold_$delayed" -net_name "sync_hold_net_$delayed"
    incr delayed
  }
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set sized 0
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "pcu_chan"} continue
    foreach name {pix_valid pix_sol} {
      set net [[$partition findITerm $name] getNet]
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]
            && [[$driver getMaster] getName] ne "sg13g2_buf_8"} {
          $driver swapMaster $strong
          incr sized
        }
      }
    }
  }
  puts "eco: $delayed synchronizer first stages delayed, $sized pixel port buffers sized up"
}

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
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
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
check_antennas -report_file $reports/5_3_eco_antennas.rpt
global_connect
close $summary
write_db $out/5_3_eco.odb
