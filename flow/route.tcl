source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FLOW_OUT)/4_cts.odb
source $platform/setRC.tcl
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
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# Diodes beside the SRAMs' and partitions' pins and the gates that the
# partitions drive (see block_diodes).
source $::env(FLOW_DIR)/block_diodes.tcl
set block [ord::get_db_block]
set diodes [block_diodes $::env(FLOW_GRID_MACROS) pcu_chan]

# Two SRAMs placed back to back leave no vertical routing between the logic
# bands on either side, and the global router does not find the way round
# them. A net with pins in both bands gets a buffer for its far pins just
# beyond the stack's open end, so that its route runs round the stack. The
# SRAMs' own pins lie just inside their facing edges, and clock nets (the
# tree builder's and the hold buffers' alike) are treated the same way, with
# a buffer of the tree's trunk size.
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set margin [ord::microns_to_dbu 12.0]
set edge [ord::microns_to_dbu 5.0]
set detours 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach low $macros {
  foreach high $macros {
    set a [$low getBBox]
    set b [$high getBBox]
    if {[$a xMin] != [$b xMin] || [$a xMax] != [$b xMax] || abs([$b yMin] - [$a yMax]) > [ord::microns_to_dbu 1.0]} continue
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
      set below {}
      set above {}
      set driver_side ""
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > [$a xMax] + $margin} continue
        set side [expr {$y <= [$a yMin] + $edge ? "below" : ($y >= [$b yMax] - $edge ? "above" : "")}]
        if {$side eq ""} continue
        lappend $side $iterm
        if {[$iterm isOutputSignal]} { set driver_side $side }
      }
      if {![llength $below] || ![llength $above]} continue
      if {$driver_side eq ""} {
        set driver_side [expr {[llength $below] >= [llength $above] ? "below" : "above"}]
      }
      set far [expr {$driver_side eq "below" ? $above : $below}]
      set y [expr {$driver_side eq "below" ? [$b yMax] + $margin : [$a yMin] - $margin}]
      set inner [odb::dbNet_create $block "detour_net_$detours"]
      if {[$net getSigType] eq "CLOCK"} {
        $inner setSigType CLOCK
        set cell [odb::dbInst_create $block $clock_buffer "detour_$detours"]
      } else {
        set cell [odb::dbInst_create $block $buffer "detour_$detours"]
      }
      $cell setLocation [expr {[$a xMax] + $margin}] $y
      $cell setPlacementStatus PLACED
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $inner
      }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $inner
      incr detours
    }
  }
}
if {$detours} {
  puts "buffered $detours nets round stacked SRAMs"
  global_connect
}
if {$diodes || $detours} {
  detailed_placement
}

# The SRAMs block every layer below them in the global router's view, so
# the channels beside them carry all their wiring. The adjustments stay low
# to leave those channels their tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-$::env(FLOW_TOP_LAYER) 0.15

# At the top, two more limits that the global router does not see. Over the
# SRAMs Metal4 holds the macros' supply pins, 4.4 um wide every 8.8 um, and
# routing there shorted to them; vertical wires cross the SRAMs on TopMetal1.
# TopMetal1 carries the supply straps, which the global router counts only
# in part.
set partitions [get_cells -quiet -filter "ref_name == pcu_chan" *]
if {[llength $partitions]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FLOW_GRID_MACROS)} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer Metal4 -adjustment 1.0
  }
  set_global_routing_layer_adjustment TopMetal1 0.3
}

proc markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set source [open $path]
  set count [regexp -all -line {^violation type} [read $source]]
  close $source
  return $count
}

# Clock nets keep the default rule. In the partition their coupling is
# 3.8 pF of 8.2 pF of clock wire, about 0.6 mW at the workload, so double
# spacing could save some 0.25 mW; on every clock net it left global
# routing one cell over capacity beside the SRAM stacks.

# the map is drawn before the stage stops on overflow; an old report would be
# read as this run's, since the router writes none without overflow
file delete -force $reports/5_1_congestion.rpt
pin_access
global_route -allow_congestion -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 50
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} $reports/5_1_congestion.png
set overflow [markers $reports/5_1_congestion.rpt]
if {$overflow} {
  error "global routing left $overflow cells over capacity"
}

# Repair on global-route parasitics. In a partition the detailed router's
# detours round the SRAMs add up to twice the estimated load on the SRAM
# output registers' long nets (423 fF extracted against 300 fF with a 10%
# margin here), so long wires are split as well. At the top the nets that
# stitching added are first split at the centre region's corners, as in
# placement, and test_mode and the scan inputs are freed for the repair,
# which leaves a net under case analysis alone: scan_in[6] and scan_in[7]
# run 5 mm from the west edge to u_chan3 (3.39 ns of slew at sign-off's
# slow corner when left alone).
estimate_parasitics -global_routing
if {[llength $partitions]} {
  source $::env(FLOW_DIR)/band_repeaters.tcl
  band_junctions
  set held_ports [get_ports {test_mode scan_in[*]}]
  unset_case_analysis $held_ports

  # The detailed router's detours round the SRAMs put 74 fF on a merge
  # table output that global routing estimated under its target (64 fF
  # less the margin), so the SRAM outputs are repaired to half their limit.
  set sram_outputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FLOW_GRID_MACROS)} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sram_outputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set_max_capacitance 0.032 [get_pins $sram_outputs]
  repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 500
  set_case_analysis 0 $held_ports
} else {
  repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 400
}
# Setup is repaired with 0.3 ns to spare: in the partition's recorded
# sign-off run, the input cfg_enable into the line buffer's write registers
# lost 0.3 ns between the flow's own extraction and sign-off's slow corner
# (the detours round the SRAM stacks and slow buffers on high fanout).
repair_timing -setup -setup_margin 0.3 -sequence unbuffer,sizeup,swap,buffer,clone

# Hold is repaired with 0.15 ns to spare. The partition's SRAM data inputs
# met hold by 0.05 ns here and missed by 0.05 ns in sign-off's slow corner,
# where the SRAMs' hold time follows the extracted slews.
set pixel [pixel_nets]
if {[llength $pixel]} { set_dont_touch $pixel }
repair_timing -hold -hold_margin 0.15 -max_buffer_percent 10
if {[llength $pixel]} { unset_dont_touch $pixel }
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# At the top the detailed route left 132 nets over the antenna ratio after a
# margin of 20%, and 72 after 30% (Metal3 ratios up to 246 against 200);
# the top repairs with 50%.
set antenna_margin [expr {[llength $partitions] ? 50 : 20}]
if {[llength $partitions]} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
  remove_diodes_over_partitions
} else {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
}

# the diodes and jumpers load the repaired hold paths again
estimate_parasitics -global_routing
set pixel [pixel_nets]
if {[llength $pixel]} { set_dont_touch $pixel }
repair_timing -hold -hold_margin 0.15 -max_buffer_percent 10
if {[llength $pixel]} { unset_dont_touch $pixel }
global_route -start_incremental
# pins and gates that the repairs took away from their diodes
block_diodes $::env(FLOW_GRID_MACROS) pcu_chan
detailed_placement
global_route -end_incremental
check_placement -verbose

# Nets kept out of repair (none at present) cannot be mended here, so their
# hold misses are left out of the check below; they are reported with the
# rest.
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set repairable_hold $hold
set kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    foreach iterm [$net getITerms] {
      lappend kept "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $kept]} {
  set others [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  set repairable_hold 0.0
  foreach path $others {
    if {[get_full_name [get_property $path endpoint]] in $kept} continue
    set repairable_hold [expr {min($repairable_hold, [get_property $path slack])}]
  }
}
set grt [open $reports/5_1_grt.rpt w]
puts $grt "setup_wns_ns [format %.3f $setup]"
puts $grt "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $grt "hold_wns_ns [format %.3f $hold]"
puts $grt "hold_wns_repairable_ns [format %.3f $repairable_hold]"
close $grt
global_connect
write_db $out/5_1_grt.odb

# Detailed routing only once timing is nearly met. At the top, registers
# that both ends of a 6 mm die reach keep up to 0.2 ns of hold that repair
# could not take out without breaking setup; those are left to sign-off's
# figures on the routed database.
set setup_floor [expr {[llength $partitions] ? -0.4 : -0.2}]
set hold_floor [expr {[llength $partitions] ? -0.2 : -0.05}]
if {$setup < $setup_floor || $repairable_hold < $hold_floor} {
  error "slack after global routing is setup $setup ns, hold $repairable_hold ns"
}

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_2_antennas.rpt
set summary [open $reports/5_2_route.rpt w]
puts $summary "drc_markers [markers $reports/5_2_route_drc.rpt]"
close $summary
write_db $out/5_2_route.odb

# Antennas are judged on the detailed wires, where the detours round the
# SRAMs break ratios that the global route met. Each round adds diodes and
# routes the touched nets again in this session: a routed database read back
# into a new session gave the detailed router over 100,000 false shorts and
# min-area faults on its kept wires, and repair on extracted parasitics after
# detailed routing stops on the estimator's state (EST-0104).
# The top runs no rounds here: with them, the ECO's setup repair stopped on
# nets whose new diodes the incremental global route did not cover
# (RSZ-0074), so the top's rounds follow the ECO instead. The top's first
# rounds, in the first outline, did not converge on Metal4 shorts over the
# SRAMs, where the global router then saw false capacity; the region
# adjustment above has since taken it out, and here three rounds took the
# top from 73 nets to 1 with no routing faults.
set max_rounds [expr {[llength $partitions] ? 0 : 3}]
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $max_rounds} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route -output_drc $reports/5_3_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $reports/5_3_antennas.rpt
global_connect
set summary [open $reports/5_2_route.rpt a]
puts $summary "antenna_rounds $antenna_rounds"
if {$antenna_rounds} {
  puts $summary "drc_markers_after_antenna_rounds [markers $reports/5_3_antenna_drc.rpt]"
}
close $summary
write_db $out/5_route.odb
