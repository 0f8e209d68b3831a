source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FLOW_OUT)/3_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-$::env(FLOW_TOP_LAYER) -clock Metal2-$::env(FLOW_TOP_LAYER)

# The constraints hold scan_en low in functional mode. The flow frees it, so
# that the enable tree is buffered and hold repair covers the chain links.
unset_case_analysis [get_ports scan_en]

# scan enable trees, chain links and port buffers from stitching
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# the kit's fanout limit of 8 binds the tree's leaves too
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none

# The tree builder clusters sinks without regard to the SRAM stacks, so some
# buffers sit across a stack from their loads. A buffer that drives only
# SRAM clock pins moves to the middle of those pins.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks] || ![string match clkbuf* [$driver getName]]} continue
  set x 0
  set y 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] ni $::env(FLOW_GRID_MACROS)} {
      set x ""
      break
    }
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$x eq ""} continue
  set master [$driver getMaster]
  $driver setLocation [expr {$x / [llength $sinks] - [$master getWidth] / 2}] [expr {$y / [llength $sinks] - [$master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  incr moved
}
puts "moved $moved SRAM clock buffers to their pins"

# A register hung on a trunk net far from its driver gets a slow edge; it
# moves to the nearest leaf net with room under the fanout limit of 8.
set reach [ord::microns_to_dbu 150.0]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} {
    lappend leaves $inst
  }
}
set rehung 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf* [$driver getName]] || [string match clkbuf_leaf* [$driver getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential] || [string match clk* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    set best ""
    set best_distance $reach
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance >= $best_distance} continue
      set leaf_net [[$leaf findITerm X] getNet]
      if {[llength [$leaf_net getITerms]] > 8} continue
      set best $leaf_net
      set best_distance $distance
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr rehung
    }
  }
}
puts "moved $rehung registers from trunk nets to leaf nets"
detailed_placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/scan_enable.tcl
estimate_parasitics -placement
report_worst_slack -max > $::env(FLOW_OUT)/4_cts_repair.rpt
report_worst_slack -min >> $::env(FLOW_OUT)/4_cts_repair.rpt

repair_timing -setup -setup_margin 0.05 -sequence unbuffer,sizeup,swap,buffer,clone
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max >> $::env(FLOW_OUT)/4_cts_repair.rpt
report_worst_slack -min >> $::env(FLOW_OUT)/4_cts_repair.rpt
global_connect
write_db $::env(FLOW_OUT)/4_cts.odb
