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

# the TopMetal1 columns are symmetric about the block's centre line and reach
# its edges, so that a mirrored partition offers the top the same pin columns
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch $::env(FLOW_STRAP_PITCH) -offset $::env(FLOW_STRAP_OFFSET) \
  -spacing [expr {$::env(FLOW_STRAP_PITCH) / 2 - 5.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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
