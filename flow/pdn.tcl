source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_OUT)/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 columns
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The TopMetal1 columns are symmetric about the block's centre line and
# reach its edges, so that a mirrored partition offers the top the same pin
# columns. A partition routes no signal on TopMetal1, so its straps are
# wider than the top's, which gives the Metal5 straps three times the vias
# to them: the chip's tap feeds a partition's whole current into one pair,
# and those vias carried most of its drop. The via stacks down to the rails
# keep three columns, so that the lower layers keep their tracks.
set strap_width $::env(FLOW_STRAP_WIDTH)
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $::env(FLOW_STRAP_PITCH) -offset $::env(FLOW_STRAP_OFFSET) \
  -spacing [expr {$::env(FLOW_STRAP_PITCH) / 2 - $strap_width}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3

# the memories' supply pins run upright on Metal4 and are crossed by Metal5
foreach master $::env(FLOW_GRID_MACROS) {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo 2.0
  add_pdn_stripe -grid $master -layer Metal5 -width 2.2 -pitch 15.0 -spacing 5.3 -offset 3.0
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen

# The chip feeds each rail at one strap pair per partition, so the columns
# are joined east-west by Metal5 straps, connected to TopMetal1 only. They
# run parallel to the rails, each centred between two rails, so that they
# clear the rails' via stacks, and they stop short of every macro: over the
# SRAMs the macro grids already join the columns and Metal5 is the only
# layer left for signals. pdngen can neither leave out macros from a core
# grid's straps nor take them with the rails in one grid, where it stops on
# channels that it cannot repair (PDN-0179), so the straps are drawn here and
# pdngen adds only their vias.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set core [$block getCoreArea]
set row [ord::microns_to_dbu 3.78]
set half_width [ord::microns_to_dbu 1.0]
set halo [ord::microns_to_dbu 2.0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# In a partition, the memories' Metal5 straps end at the last TopMetal1 strap
# over each memory, so the logic column beside the memories was joined to the
# chip's tap (over the memories, at the load centroid) only by the Metal5
# straps of the two logic bands, and its cells dropped about 3 mV more than
# the memories' (pcu_chan sign-off IR run, 0.735%). Each memory strap is
# carried on as a bridge over the memory's edge to the first TopMetal1 strap
# of its net beyond it, at most BRIDGE_REACH away; the join straps below are
# cut where they would meet a bridge. The top's memories stand in its own
# grid and keep Metal5 free for the buses, so it draws none.
set is_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcu_chan"} { set is_top 1 }
}

# Rows that end at a macro's halo or at the core's edge further than half a
# strap gap from a strap of a net get a strap of that net near their end
# (see edge_straps.tcl). At the top these are the centre region's edges
# beside the partitions and the memories, and the south band's and the
# north row's ends. The partition keeps its grid: its one such run, VDD rows
# 26.6 um from their first strap at x 797.28, has no room for a strap within
# reach beside the other net's 15 um strap, and the partition's IR passes in
# the functional and the shift runs.
if {$is_top} {
  source $::env(FLOW_DIR)/edge_straps.tcl
  puts "pdn: [edge_straps $block $strap_width [expr {$::env(FLOW_STRAP_PITCH) - $strap_width}]] TopMetal1 straps at row ends"
}

set bridge_reach [ord::microns_to_dbu 60.0]
set space [ord::microns_to_dbu 0.5]
set step [ord::microns_to_dbu 0.1]

proc metal5_shapes {net {vias_only 0}} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "Metal5"} {
            lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      } elseif {!$vias_only && [[$box getTechLayer] getName] eq "Metal5"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc clear {shapes x0 y0 x1 y1 space} {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx0 < $x1 + $space && $x0 - $space < $sx1 && $sy0 < $y1 + $space && $y0 - $space < $sy1} {
      return 0
    }
  }
  return 1
}

# The bridges of one net pass the other net's TopMetal1 straps, whose via
# stacks to the rails sit on Metal5 in every row. A bridge that would meet
# one jogs just beyond the memory's edge to the nearest clear height, which
# also keeps it off its own net's via stacks: a bridge that ran beside one
# left Metal5 notches under 0.21 um (M5.b).
set notch [ord::microns_to_dbu 0.25]
set bridges 0
if {!$is_top} {
  foreach net {VSS VDD} other {VDD VSS} {
    set others [metal5_shapes [$block findNet $other]]
    set pads {}
    foreach pad [metal5_shapes [$block findNet $net] 1] {
      set inside 0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set m [$inst getBBox]
        if {[lindex $pad 2] > [$m xMin] - $halo && [lindex $pad 0] < [$m xMax] + $halo && [lindex $pad 3] > [$m yMin] && [lindex $pad 1] < [$m yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} { lappend pads $pad }
    }
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend columns [list [$box xMin] [$box xMax]]
        }
      }
    }
    set columns [lsort -integer -index 0 $columns]
    set pieces {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} { continue }
        foreach inst [$block getInsts] {
          if {![[$inst getMaster] isBlock]} { continue }
          set m [$inst getBBox]
          if {[$box xMin] < [$m xMin] - $halo || [$box xMax] > [$m xMax] + $halo || [$box yMin] < [$m yMin] || [$box yMax] > [$m yMax]} { continue }
          if {[$box xMax] - [$box xMin] < ([$m xMax] - [$m xMin]) / 2} { continue }
          # the first column of the net wholly beyond the memory's east edge
          set target ""
          foreach column $columns {
            lassign $column cx0 cx1
            if {$cx0 > [$m xMax] + $halo} {
              if {$cx1 - [$m xMax] <= $bridge_reach} { set target $cx1 }
              break
            }
          }
          if {$target eq ""} { continue }
          set y0 [$box yMin]
          set y1 [$box yMax]
          if {[clear $others [$box xMax] $y0 $target $y1 $space] && [clear $pads [$box xMax] $y0 $target $y1 $notch]} {
            set drawn [list [list [$box xMax] $y0 $target $y1]]
          } else {
            set height [expr {$y1 - $y0}]
            set jog [expr {[$m xMax] + $halo}]
            set drawn ""
            for {set offset $step} {$offset <= 4 * $height && $drawn eq ""} {incr offset $step} {
              foreach shift [list $offset [expr {-$offset}]] {
                set low [expr {$y0 + $shift}]
                set high [expr {$y1 + $shift}]
                set riser [list $jog [expr {min($y0, $low)}] [expr {$jog + $height}] [expr {max($y1, $high)}]]
                if {[clear $others $jog $low $target $high $space] && [clear $others {*}$riser $space]
                    && [clear $pads $jog $low $target $high $notch]} {
                  set drawn [list [list [$box xMax] $y0 [expr {$jog + $height}] $y1] $riser [list $jog $low $target $high]]
                  break
                }
              }
            }
          }
          if {$drawn ne ""} {
            lappend pieces {*}$drawn
            incr bridges
          }
        }
      }
    }
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      odb::dbSBox_create $wire $metal5 $x0 $y0 $x1 $y1 STRIPE
      lappend macros [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
  }
  puts "pdn: $bridges Metal5 bridges from the memories' straps to the logic's TopMetal1 straps"
  if {$bridges == 0} {
    error "pdn: no Metal5 bridge drawn in a partition"
  }
}

# a piece that crosses no TopMetal1 strap of its net would float
proc crosses_column {columns x0 x1 y0 y1} {
  foreach column $columns {
    lassign $column cx0 cy0 cx1 cy1
    if {$cx0 >= $x0 && $cx1 <= $x1 && $cy0 <= $y0 && $cy1 >= $y1} {
      return 1
    }
  }
  return 0
}

foreach net {VDD VSS} first {1.5 5.5} {
  set columns {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set y [expr {[$core yMin] + round($first * $row)}]} {$y + $half_width <= [$core yMax]} {incr y [expr {8 * $row}]} {
    set low [expr {$y - $half_width}]
    set high [expr {$y + $half_width}]
    set cuts {}
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$y0 < $high && $y1 > $low} {
        lappend cuts [list $x0 $x1]
      }
    }
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $x && [crosses_column $columns $x $x0 $low $high]} {
        odb::dbSBox_create $wire $metal5 $x $low $x0 $high STRIPE
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$core xMax] && [crosses_column $columns $x [$core xMax] $low $high]} {
      odb::dbSBox_create $wire $metal5 $x $low [$core xMax] $high STRIPE
    }
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name join -existing
add_pdn_connect -grid join -layers {Metal5 TopMetal1}
pdngen

write_db $::env(FLOW_OUT)/2_2_pdn.odb
