# At the top a net that joins the south band outside the centre region to a
# cell above the band inside it would be routed, and repaired, over a
# partition, where no buffer finds a row. Such a net is split at the centre
# region's lower corner on its side, so that every net lies either in the
# band or in the centre region and its repeaters land in rows.

proc band_junctions {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pcu_chan"} {
      lappend partitions [$inst getBBox]
    }
  }
  if {[llength $partitions] != 4} {
    error "band_junctions: [llength $partitions] partitions, expected 4"
  }
  set band_top [lindex [lsort -integer [lmap box $partitions {$box yMin}]] 0]
  set xs [lsort -integer [lmap box $partitions {$box xMax}]]
  set centre_low [lindex $xs 1]
  set xs [lsort -integer [lmap box $partitions {$box xMin}]]
  set centre_high [lindex $xs 2]
  set core [$block getCoreArea]
  set junction_y [ord::dbu_to_microns [expr {([$core yMin] + $band_top) / 2}]]
  set junction_x(west) [ord::dbu_to_microns [expr {$centre_low + [ord::microns_to_dbu 20]}]]
  set junction_x(east) [ord::dbu_to_microns [expr {$centre_high - [ord::microns_to_dbu 20]}]]
  set margin [ord::microns_to_dbu 1.0]

  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }

  set count 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set inserted 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
      if {[dict exists $clock_nets [$net getName]]} continue
      set driver ""
      set side none
      set loads {west {} east {} centre {}}
      set high 0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$x >= $centre_low && $x <= $centre_high} {
          set side centre
          if {$y > $band_top + $margin} { set high 1 }
        } elseif {$y <= $band_top + $margin} {
          set side [expr {$x < $centre_low ? "west" : "east"}]
        } else {
          # a pin over a partition (its pixel pins) is left alone
          set side ""
          break
        }
        if {[$iterm isOutputSignal]} {
          set driver $side
        } else {
          dict lappend loads $side [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      if {$side eq "" || $driver eq "" || !$high} continue
      if {![llength [dict get $loads west]] && ![llength [dict get $loads east]] && $driver eq "centre"} continue

      # one junction takes the loads that lie beyond it from the driver
      if {$driver eq "centre"} {
        foreach side {west east} {
          if {![llength [dict get $loads $side]]} continue
          band_junction $net [dict get $loads $side] $junction_x($side) $junction_y $count
          incr count
          incr inserted
        }
      } else {
        set far [dict get $loads centre]
        set other [expr {$driver eq "west" ? "east" : "west"}]
        lappend far {*}[dict get $loads $other]
        band_junction $net $far $junction_x($driver) $junction_y $count
        incr count
        incr inserted
      }
    }
    if {!$inserted} break
  }
  if {$inserted} {
    error "band_junctions: nets still cross the partitions after $pass passes"
  }
  puts "band_junctions: $count buffers at the centre region's lower corners"
}

proc band_junction {net loads x y index} {
  set pins {}
  foreach load $loads {
    set pin [get_pins -quiet $load]
    if {![llength $pin]} {
      error "band_junctions: no pin $load"
    }
    lappend pins $pin
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
    -buffer_name band_junction_$index -net_name band_junction_net_$index
}

# The pixel ports lie on the north edge above the partitions, with one row
# between the partitions' keep-out and the edge. Each port gets a buffer in
# that row straight below its pin, which drives the partition's pixel pin.
# The valid and start-of-line ports also feed the top's capture control in
# the centre region: that branch gets a buffer of its own in the row at the
# centre region's upper corner on its side, so that its route runs along
# the row, where repair repeats it, and then down inside the centre region.
proc pixel_port_buffers {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pcu_chan"} {
      lappend partitions [$inst getBBox]
    }
  }
  if {[llength $partitions] != 4} {
    error "pixel_port_buffers: [llength $partitions] partitions, expected 4"
  }
  set top [lindex [lsort -integer [lmap box $partitions {$box yMax}]] end]
  set core [$block getCoreArea]
  set row_height [ord::microns_to_dbu 3.78]
  set row_y [expr {[$core yMax] - $row_height}]
  if {$row_y < $top} {
    error "pixel_port_buffers: no row above the partitions"
  }
  set xs [lsort -integer [lmap box $partitions {$box xMax}]]
  set centre_low [lindex $xs 1]
  set xs [lsort -integer [lmap box $partitions {$box xMin}]]
  set centre_high [lindex $xs 2]
  set corner(west) [expr {$centre_low + [ord::microns_to_dbu 12]}]
  set corner(east) [expr {$centre_high - [ord::microns_to_dbu 20]}]
  set y [ord::dbu_to_microns $row_y]

  set ports 0
  set branches 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^pix\d_} $name] || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    $net setDoNotTouch 0
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name pixel_port_$ports -net_name pixel_port_net_$ports
    # the tool numbers the new cell's name and may leave the loads on the
    # old net, so the buffer is found from the port
    set inputs [[$bterm getNet] getITerms]
    if {[llength $inputs] != 1} {
      error "pixel_port_buffers: port $name reaches [llength $inputs] pins after buffering"
    }
    set driven [[[[lindex $inputs 0] getInst] findITerm X] getNet]
    set loads {}
    foreach iterm [$driven getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "pcu_chan"} {
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads]} {
      set side [expr {[$box xMin] < $centre_low ? "west" : "east"}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [ord::dbu_to_microns $corner($side)] $y] \
        -buffer_name pixel_branch_$branches -net_name pixel_branch_net_$branches
      incr branches
    }
    incr ports
  }
  puts "pixel_port_buffers: $ports port buffers and $branches branch buffers in the north row"
}

# A diode that antenna repair puts over a partition could not be legalized
# into a row there; any such diode is removed again, and its net is left to
# the antenna check.
proc remove_diodes_over_partitions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pcu_chan"} {
      lappend boxes [$inst getBBox]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "remove_diodes_over_partitions: $removed diodes removed"
}
