source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FLOW_OUT)/3_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-$::env(FLOW_TOP_LAYER) -clock Metal2-$::env(FLOW_TOP_LAYER)

# The constraints hold scan_en low in functional mode. The flow frees it, so
# that the enable tree is buffered and hold repair covers the chain links.
unset_case_analysis [get_ports scan_en]
# The functional constraints hold the scan enable register's output at 0
# too; the flow frees it with the port.
set scan_enable_q [get_pins -quiet {u_clock_ctrl.scan_enable$_DFF_P_/Q}]
if {[llength $scan_enable_q]} { unset_case_analysis $scan_enable_q }

# scan enable trees, chain links and port buffers from stitching
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# A partition's clock pin stays a sink of the tree: its view's clock tree
# path arcs give the tree builder the partition's insertion delay, and the
# builder clocks the pin that much ahead of the top's registers. SRAM clock
# pins, which the builder would put in the same macro tree and balance
# against the partition, leave their nets here and are hung on the built
# tree below, ahead of the registers by their hold time. In a partition the
# SRAMs stay in the tree and their buffers are moved afterwards.
set block [ord::get_db_block]
set top_level 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::env(FLOW_GRID_MACROS)} {
    set top_level 1
  }
}
set sram_clocks {}
if {$top_level} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FLOW_GRID_MACROS)} continue
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend sram_clocks [list $inst $name [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# The kit's fanout limit of 8 binds the tree's leaves too. The builder's own
# choice was sg13g2_buf_16 throughout, three sinks to a buffer, and the tree
# took a quarter of the partition's power; leaves of sg13g2_buf_2 under a
# trunk of sg13g2_buf_4 carry the same sinks for a third of it. Dummy loads
# are left out, since they only add capacitance to balance the leaves.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load -repair_clock_nets -apply_ndr none

# The tree builder clusters sinks without regard to the SRAM stacks, so some
# buffers sit across a stack from their loads. A buffer that drives only
# SRAM clock pins moves to the middle of those pins.
set block [ord::get_db_block]
set moved 0
set sram_buffers {}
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
  lappend sram_buffers $driver
  incr moved
}
puts "moved $moved SRAM clock buffers to their pins"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the net above a tree's buffers: a clock port, a mux or a gate
proc tree_root {net} {
  while {[set driver [driver_of $net]] ne "" && [regexp {^(clkbuf|delaybuf)} [$driver getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# A register hung on a trunk net far from its driver gets a slow edge; it
# moves to the nearest leaf net of the same tree with room under the fanout
# limit of 8. A leaf of another tree would change the register's clock. A
# partition's clock pin stays where the builder put it.
set reach [ord::microns_to_dbu 150.0]
set leaves {}
set leaf_roots {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} {
    lappend leaves $inst
    lappend leaf_roots [tree_root [[$inst findITerm A] getNet]]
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
  set root [tree_root $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match clk* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    set best ""
    set best_distance $reach
    foreach leaf $leaves leaf_root $leaf_roots {
      if {$leaf_root ne $root} continue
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

# At the top 151 registers stayed on trunk nets near their drivers, a leaf
# level ahead of the rest, up to 0.6 ns early within one tree. Each trunk
# net's registers get leaf buffers of their own, eight at most, at their
# centre. The groups are formed by distance: the register furthest west (then
# south) that is left opens a group and takes its seven nearest within
# 120 um. Groups of eight in the net's own order spanned up to 1.1 mm in the
# release build, and the far register's clock pin saw 154 ps of slew at
# typical; without the span a sg13g2_buf_4 leaf saw 222 ps.
proc nearest_groups {iterms size span} {
  set left {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend left [list $x $y $iterm]
  }
  set groups {}
  while {[llength $left]} {
    set left [lsort -integer -index 1 $left]
    set left [lsort -integer -index 0 $left]
    lassign [lindex $left 0] seed_x seed_y
    set ranked {}
    foreach entry $left {
      lassign $entry x y
      lappend ranked [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $entry]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set group {}
    set rest {}
    foreach item $ranked {
      if {[llength $group] < $size && [lindex $item 0] <= $span} {
        lappend group [lindex $item 1 2]
      } else {
        lappend rest [lindex $item 1]
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}
if {$top_level} {
  set clock_master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || [string match clkbuf_leaf* [$driver getName]]} continue
    # the builder's own repeaters on long clock nets (wire*) count as trunk
    # buffers too: 20 registers hung on them, one 1.3 mm from its driver
    # (272 ps of clock-pin slew at typical)
    if {![regexp {^(clkbuf|delaybuf)} [$driver getName]]
        && !([string match wire* [$driver getName]] && [$net getSigType] eq "CLOCK")} continue
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    foreach group [nearest_groups $registers 8 [ord::microns_to_dbu 120.0]] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] register_x register_y
        incr x $register_x
        incr y $register_y
      }
      set leaf [odb::dbInst_create $block $clock_master "clkbuf_leaf_trunk_$added"]
      set leaf_net [odb::dbNet_create $block "clknet_leaf_trunk_$added"]
      $leaf_net setSigType CLOCK
      $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $leaf setPlacementStatus PLACED
      [$leaf findITerm A] connect $net
      [$leaf findITerm X] connect $leaf_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr added
    }
  }
  global_connect
  puts "added $added leaf buffers for registers on trunk nets"
}

# arrivals on the built tree, before legalisation
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set scan_enable_q [get_pins -quiet {u_clock_ctrl.scan_enable$_DFF_P_/Q}]
if {[llength $scan_enable_q]} { unset_case_analysis $scan_enable_q }
estimate_parasitics -placement

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A small leaf over spread registers gives a slow edge (the ring group's
# leaves reached 200 ps at typical). Each tree buffer whose sinks see more
# than 0.15 ns at the slow corner, about 0.1 ns at typical, takes the next
# size, before the arrivals below are balanced.
set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set pass 0} {$pass < 4} {incr pass} {
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || ![dict exists $next_size $master]} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst > 0.15} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
      incr resized
    }
  }
  puts "slew pass $pass: resized $resized tree buffers"
  if {!$resized} break
  estimate_parasitics -placement
}

# mean arrival at the registers below a net, through the tree's buffers
proc register_arrivals {root} {
  set arrivals {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend arrivals [arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# Of the buffers in a tree that have room under the fanout limit, the one
# whose arrival, with an estimate of the wire to a point and a new buffer
# there, comes nearest to a target.
set wire_ns_per_um 0.0001
set buffer_ns 0.12
proc nearest_arrival {buffers x y target} {
  set best ""
  set best_error 1e9
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]
    set estimate [expr {[arrival [$buffer getName]/X] + $distance * $::wire_ns_per_um + $::buffer_ns}]
    if {abs($estimate - $target) < $best_error} {
      set best $buffer
      set best_error [expr {abs($estimate - $target)}]
    }
  }
  return [list $best $best_error]
}

# An SRAM's hold time at the slow corner is up to 0.87 ns, and the tree
# builder clocked the SRAMs 0.42 ns after their write registers, through a
# chain of delay buffers, so that hold failed by 0.24 ns after routing. Each
# SRAM clock buffer is hung on an earlier buffer of its tree, delay buffers
# included, to arrive 1.0 ns before the tree's mean register arrival; the
# SRAM writes keep over 3 ns of setup slack with it. With 0.7 ns, the
# detour buffer that routing adds round the SRAM stacks left a bank's clock
# only 0.13 ns ahead, and its data inputs missed hold by 0.21 ns.
set sram_lead_ns 1.0
foreach sram_buffer $sram_buffers {
  set ancestors {}
  set net [[$sram_buffer findITerm A] getNet]
  set root $net
  while {[set parent [driver_of $net]] ne "" && [regexp {^(clkbuf|delaybuf)} [$parent getName]]} {
    lappend ancestors $parent
    set root [[$parent findITerm A] getNet]
    set net $root
  }
  set target [expr {[mean [register_arrivals $root]] - $sram_lead_ns}]
  set net [[$sram_buffer findITerm A] getNet]
  lassign [$sram_buffer getLocation] x y
  lassign [nearest_arrival $ancestors $x $y $target] best error
  if {$best eq ""} continue
  [$sram_buffer findITerm A] disconnect
  [$sram_buffer findITerm A] connect [[$best findITerm X] getNet]
  puts [format "%s hung on %s for %.3f ns (estimate off by %.3f ns)" [$sram_buffer getName] [$best getName] $target $error]

  # the buffers that fed it alone now drive nothing
  while {[set parent [driver_of $net]] ne "" && [llength [$net getITerms]] == 1 && [regexp {^(clkbuf|delaybuf)} [$parent getName]]} {
    set net [[$parent findITerm A] getNet]
    odb::dbNet_destroy [[$parent findITerm X] getNet]
    odb::dbInst_destroy $parent
  }
}

# The builder balances each group's tree on its own, so at the top the
# groups' register means can differ. Each group mux first drives one clock
# buffer beside it, since the mux itself is slow on the tree's root net, and
# the earlier groups then get more buffers in that chain to meet the latest.
if {$top_level} {
  set delay_master [[ord::get_db] findMaster sg13g2_buf_16]
  set stage_ns 0.095
  proc add_delay_stage {block master group} {
    set mux [$block findInst "u_clock_ctrl.u_mux_[expr {$group eq "ring" ? "ring" : "group$group"}].u_mux"]
    set stage [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] "group_delay_${group}_*"]] + 1}]
    set output [[$mux findITerm X] getNet]
    set net [odb::dbNet_create $block "group_delay_net_${group}_$stage"]
    $net setSigType CLOCK
    [$mux findITerm X] disconnect
    [$mux findITerm X] connect $net
    set cell [odb::dbInst_create $block $master "group_delay_${group}_$stage"]
    lassign [$mux getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
  }
  set group_roots {}
  foreach group {0 1 2 3 4} {
    set mux [$block findInst "u_clock_ctrl.u_mux_group$group.u_mux"]
    lappend group_roots [[$mux findITerm X] getNet]
    add_delay_stage $block $delay_master $group
  }
  set group_means {}
  foreach root $group_roots {
    lappend group_means [mean [register_arrivals $root]]
  }
  set latest [tcl::mathfunc::max {*}$group_means]
  foreach group {0 1 2 3 4} group_mean $group_means {
    set stages [expr {int(round(($latest - $group_mean) / $stage_ns))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      add_delay_stage $block $delay_master $group
    }
  }
  global_connect
  foreach group {0 1 2 3 4} root $group_roots group_mean $group_means {
    puts [format "group %d register mean %.3f ns, %.3f ns after its chain" $group $group_mean [mean [register_arrivals $root]]]
  }

  # In the test modes the ring domain and group 4 both run on clk_shift4,
  # through their own muxes, and the ring's short tree clocked it about 2 ns
  # ahead of group 4, so that the synchronizer inputs between the two missed
  # hold in shift and capture. The ring mux gets a chain too, so that its
  # tree below the mux matches group 4's.
  set ring_mux [$block findInst u_clock_ctrl.u_mux_ring.u_mux]
  set ring_root [[$ring_mux findITerm X] getNet]
  set group4_mux [$block findInst u_clock_ctrl.u_mux_group4.u_mux]
  set group4_tree [expr {[mean [register_arrivals [lindex $group_roots 4]]] - [arrival [$group4_mux getName]/X]}]
  set ring_tree [expr {[mean [register_arrivals $ring_root]] - [arrival [$ring_mux getName]/X]}]
  set stages [expr {int(round(($group4_tree - $ring_tree) / $stage_ns))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    add_delay_stage $block $delay_master ring
  }
  global_connect
  puts [format "ring tree %.3f ns below its mux against group 4's %.3f ns, %d stages, %.3f ns after its chain" \
    $ring_tree $group4_tree $stages [expr {[mean [register_arrivals $ring_root]] - [arrival [$ring_mux getName]/X]}]]

  # The tree builder takes a partition's clock pin as a sink whose insertion
  # is the view's max_clock_tree_path arc, while the partition's registers
  # sit at its mean insertion, so they were clocked about 0.7 ns ahead of the
  # top's registers. Each pin gets buffers in front of it for the difference,
  # less a lead of 0.3 ns: the pixel inputs come straight from the north-edge
  # ports, where the top places no hold buffer, and with the partitions at
  # the top's mean they missed hold by 0.15 ns at the fast corner. The lead
  # stays inside the port-skew limit of 0.5 ns.
  set partition_lead_ns 0.3
  set insertion_file ""
  foreach lib $::env(FLOW_MACRO_LIBS) {
    if {[string match *pcu_chan_slow.lib $lib]} {
      set insertion_file [file rootname $lib].insertion
    }
  }
  set source [open $insertion_file]
  set insertion [string trim [read $source]]
  close $source
  estimate_parasitics -placement
  set top_means {}
  foreach root $group_roots {
    lappend top_means [mean [register_arrivals $root]]
  }
  set top_mean [mean $top_means]
  set feed_master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcu_chan"} continue
    set pin [$inst findITerm clk]
    set before [expr {[arrival [$inst getName]/clk] + $insertion}]
    set target [expr {$top_mean - $partition_lead_ns}]
    set stages [expr {int(round(($target - $before) / $stage_ns))}]
    set box [$pin getBBox]

    # A pin that the tree reaches too late for its lead gets a buffer of its
    # own, fed from the buffer of its tree, or of its group's delay chain,
    # that brings its registers latest but not after the lead. The wire to a
    # far buffer is slower than any simple estimate, so each one is tried
    # with the placement's parasitics.
    if {$stages < 0} {
      set name "[$inst getName]_clock_feed"
      set feed_net [odb::dbNet_create $block "${name}_net"]
      $feed_net setSigType CLOCK
      set feed [odb::dbInst_create $block $feed_master $name]
      $feed setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 15.0]}]
      $feed setPlacementStatus PLACED
      set old_net [$pin getNet]
      $pin disconnect
      $pin connect $feed_net
      [$feed findITerm X] connect $feed_net
      global_connect
      set ancestors {}
      set net $old_net
      while {[set parent [driver_of $net]] ne "" && [regexp {^(clkbuf|delaybuf|group_delay_|wire)} [$parent getName]]} {
        lappend ancestors $parent
        set net [[$parent findITerm A] getNet]
      }
      set candidates [list $old_net]
      foreach ancestor $ancestors {
        lappend candidates [[$ancestor findITerm X] getNet]
      }
      if {[llength $ancestors]} {
        lappend candidates [[[lindex $ancestors end] findITerm A] getNet]
      }
      set best_net ""
      set best_after -1e9
      set earliest_net $old_net
      set earliest 1e9
      foreach net $candidates {
        if {$net ne $old_net && [llength [$net getITerms]] > 8} continue
        set input [$feed findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        estimate_parasitics -placement
        set after [expr {[arrival [$inst getName]/clk] + $insertion}]
        if {$after <= $target + 0.02 && $after > $best_after} {
          set best_net $net
          set best_after $after
        }
        if {$after < $earliest} {
          set earliest_net $net
          set earliest $after
        }
      }
      if {$best_net eq ""} {
        set best_net $earliest_net
      }
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $best_net
      estimate_parasitics -placement
      puts [format "%s clock fed from %s, registers at %.3f ns" [$inst getName] [$best_net getName] \
        [expr {[arrival [$inst getName]/clk] + $insertion}]]
      set stages [expr {max(0, int(round(($target - [arrival [$inst getName]/clk] - $insertion) / $stage_ns)))}]
    }
    set last ""
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set name "[$inst getName]_clock_delay_$stage"
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      set cell [odb::dbInst_create $block $delay_master $name]
      $cell setLocation [expr {[$box xMin] - $stage * [$delay_master getWidth]}] [expr {[$box yMin] - [ord::microns_to_dbu 15.0]}]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$cell findITerm X] connect $net
      set last $cell
    }
    global_connect

    # the stage next to the pin takes the size that brings the registers
    # nearest the lead, in steps finer than a whole stage
    if {$last ne ""} {
      set best_master ""
      set best_error 1e9
      foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $last swapMaster [[ord::get_db] findMaster $size]
        set error [expr {abs([arrival [$inst getName]/clk] + $insertion - $target)}]
        if {$error < $best_error} {
          set best_master $size
          set best_error $error
        }
      }
      $last swapMaster [[ord::get_db] findMaster $best_master]
    }
    puts [format "%s registers at %.3f ns against the top's %.3f ns, %d stages, %.3f ns after them" \
      [$inst getName] $before $top_mean $stages [expr {[arrival [$inst getName]/clk] + $insertion}]]
  }
}

# At the top each SRAM clock pin gets a buffer of its own beside it, fed
# from the buffer of its tree whose arrival, with an estimate of the wire and
# the new buffer, comes nearest to the tree's mean register arrival less the
# SRAM lead above.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach entry $sram_clocks {
  lassign $entry inst pin root
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(clkbuf|delaybuf)} [$sink getName]]} {
        lappend buffers $sink
        lappend nets [[$sink findITerm X] getNet]
      }
    }
  }
  set target [expr {[mean [register_arrivals $root]] - $sram_lead_ns}]
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [nearest_arrival $buffers $pin_x $pin_y $target] best error
  if {$best eq ""} {
    error "no buffer of the tree of [$root getName] has room for [$inst getName]/$pin"
  }
  set name "[$inst getName]_$pin"
  set driver [odb::dbInst_create $block $buffer_master "sram_clock_$name"]
  set net [odb::dbNet_create $block "sram_clock_net_$name"]
  $net setSigType CLOCK
  set side [expr {$pin_y < ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 ? -1 : 1}]
  $driver setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] [expr {$pin_y + $side * [ord::microns_to_dbu 12.0]}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect [[$best findITerm X] getNet]
  [$driver findITerm X] connect $net
  $iterm connect $net
  puts [format "%s/%s clock from %s for %.3f ns (estimate off by %.3f ns)" [$inst getName] $pin [$best getName] $target $error]
}
if {[llength $sram_clocks]} {
  global_connect
}

# Sign-off holds the registers on port paths to within 0.5 ns of their
# tree's mean arrival. At the top the builder's leaves spread by more than
# that: with the north row, one scan chain's last register, which drives
# scan_out in the functional mode's port budget, was clocked 0.56 ns before
# the mean. A port register (one reached from an input port, or reaching an
# output port, through buffers and inverters only) that arrives more than
# 0.3 ns early gets a clock buffer of its own beside it, fed from the
# buffer of its tree whose arrival, with the wire and the new buffer, comes
# nearest to the mean.
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set nets [list $net]
    set depth 0
    while {[llength $nets] && $depth < 12} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          set forward [expr {[$bterm getIoType] eq "INPUT"}]
          if {$forward == [$iterm isOutputSignal]} continue
          if {[$master isSequential]} {
            if {$forward ? [[$iterm getMTerm] getName] eq "D" : 1} {
              dict set found [$inst getName] $inst
            }
          } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            set other [$inst findITerm [expr {$forward ? "X" : "A"}]]
            if {$other eq "NULL"} { set other [$inst findITerm Y] }
            if {$other ne "NULL" && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
      incr depth
    }
  }
  return [dict values $found]
}
if {$top_level} {
  set early_ns 0.3
  set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set rehung 0
  set means {}
  foreach inst [port_registers] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set root [tree_root [$clock getNet]]
    if {$root eq "" || $root eq "NULL"} continue
    if {![dict exists $means [$root getName]]} {
      set arrivals [register_arrivals $root]
      if {![llength $arrivals]} continue
      dict set means [$root getName] [mean $arrivals]
    }
    set target [dict get $means [$root getName]]
    set own [arrival "[$inst getName]/CLK"]
    if {$own >= $target - $early_ns} continue
    set buffers {}
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(clkbuf|delaybuf)} [$sink getName]]} {
          lappend buffers $sink
          lappend nets [[$sink findITerm X] getNet]
        }
      }
    }
    lassign [$inst getLocation] x y
    lassign [nearest_arrival $buffers $x $y $target] best error
    if {$best eq ""} continue
    set driver [odb::dbInst_create $block $port_buffer_master "port_clock_$rehung"]
    set net [odb::dbNet_create $block "port_clock_net_$rehung"]
    $net setSigType CLOCK
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect [[$best findITerm X] getNet]
    [$driver findITerm X] connect $net
    $clock disconnect
    $clock connect $net
    puts [format "port register %s clocked at %.3f ns against a mean of %.3f: now from %s (estimate off by %.3f ns)" \
      [$inst getName] $own $target [$best getName] $error]
    incr rehung
  }
  if {$rehung} {
    global_connect
  }
  puts "rehung $rehung early port registers"
}

# At the top a leaf buffer whose cluster's centre lay over an SRAM was
# legalized into the south band, 340 um from its registers, and their clock
# pins saw 439 ps of slew at the typical corner. Each leaf buffer goes back
# to the centre of its registers before legalization.
if {$top_level} {
  set returned 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set x 0
    set y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    if {!$sinks} continue
    set x [expr {$x / $sinks}]
    set y [expr {$y / $sinks}]
    lassign [$inst getLocation] leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > [ord::microns_to_dbu 60.0]} {
      $inst setLocation $x $y
      incr returned
    }
  }
  puts "returned $returned leaf buffers to their registers"
}
detailed_placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
# The functional constraints hold the scan enable register's output at 0
# too; the flow frees it with the port.
set scan_enable_q [get_pins -quiet {u_clock_ctrl.scan_enable$_DFF_P_/Q}]
if {[llength $scan_enable_q]} { unset_case_analysis $scan_enable_q }
source $::env(FLOW_DIR)/scan_enable.tcl
estimate_parasitics -placement
report_worst_slack -max > $::env(FLOW_OUT)/4_cts_repair.rpt
report_worst_slack -min >> $::env(FLOW_OUT)/4_cts_repair.rpt

repair_timing -setup -setup_margin 0.05 -sequence unbuffer,sizeup,swap,buffer,clone
source $::env(FLOW_DIR)/pixel_nets.tcl
set pixel [pixel_nets]
if {[llength $pixel]} { set_dont_touch $pixel }
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
if {[llength $pixel]} { unset_dont_touch $pixel }
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max >> $::env(FLOW_OUT)/4_cts_repair.rpt
report_worst_slack -min >> $::env(FLOW_OUT)/4_cts_repair.rpt
global_connect
write_db $::env(FLOW_OUT)/4_cts.odb
