# TopMetal1 straps at the ends of rows that their nets' straps leave
# unfed.
#
# A Metal1 rail between two straps of its net is fed from both sides, so no
# point of it lies further than half the gap between them (23.2 um at the
# top's 5 um straps every 51.36 um) from a feed. A rail that ends at a
# macro's halo is fed from one side only. The top's centre region starts
# 29.2 um west of its first VDD strap and ends 29.2 um east of its last one,
# and the top's scan shift IR run on the release 1.1 build found its worst
# drop there: two size-16 clk_pix buffers on one such rail, 12 mV below
# their neighbours (the run records of the top's shift IR).
#
# edge_straps draws, for each run of rows that end at one x, a strap of
# each net whose nearest strap over those rows is further from the end than
# half that gap. The strap stands as close to the end as the other straps
# allow, spans the run, and gets at each of its net's rails under it the
# same via stack as the net's grid straps (copied from one of them). It is
# called after pdngen and before the Metal5 join straps, whose vias to
# TopMetal1 the second pdngen then adds to these straps too.

proc edge_straps_rects {net layer} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

# the vias of one grid strap's stack on a Metal1 rail of the net, as a list
# of vias at one point
proc edge_straps_stack {net metal1_rects} {
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      dict lappend points [$box getViaXY] $via
    }
  }
  dict for {point vias} $points {
    lassign $point x y
    set bottom 0
    set top 0
    foreach via $vias {
      if {[[$via getBottomLayer] getName] eq "Metal1"} { set bottom 1 }
      if {[[$via getTopLayer] getName] eq "TopMetal1"} { set top 1 }
    }
    if {!$bottom || !$top} { continue }
    foreach rect $metal1_rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1 && 2 * $y == $y0 + $y1} {
        return $vias
      }
    }
  }
  error "edge_straps: no via stack from Metal1 to TopMetal1 on [$net getName]"
}

# runs of abutting rows that share one end; side is 0 for west, 1 for east
proc edge_straps_runs {block side} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {$side ? [$box xMax] : [$box xMin]}] [$box yMin] [$box yMax]]
  }
  set runs {}
  foreach row [lsort -integer -index 1 $rows] {
    lassign $row x y0 y1
    if {[dict exists $runs $x] && [lindex [dict get $runs $x] end 1] == $y0} {
      set list [dict get $runs $x]
      lset list end 1 $y1
      dict set runs $x $list
    } else {
      dict lappend runs $x [list $y0 $y1]
    }
  }
  set result {}
  dict for {x spans} $runs {
    foreach span $spans {
      lappend result [list $x {*}$span]
    }
  }
  return $result
}

proc edge_straps {block width gap {dry_run 0}} {
  set tech [ord::get_db_tech]
  set tm1 [$tech findLayer TopMetal1]
  set clearance [ord::microns_to_dbu 2.5]
  set margin [ord::microns_to_dbu 1.0]
  set reach [expr {$gap / 2}]
  set width [ord::microns_to_dbu $width]
  set added 0
  foreach side {0 1} {
    foreach run [edge_straps_runs $block $side] {
      lassign $run end y0 y1
      set low [expr {$y0 - $margin}]
      set high [expr {$y1 + $margin}]
      foreach name {VDD VSS} {
        set net [$block findNet $name]
        # straps of the net that cross the whole run
        set nearest ""
        foreach rect [edge_straps_rects $net TopMetal1] {
          lassign $rect x0 ry0 x1 ry1
          if {$ry0 > $y0 || $ry1 < $y1} { continue }
          # a strap feeds the rows only where it lies over them
          if {$side ? $x0 >= $end : $x1 <= $end} { continue }
          set distance [expr {max(0, $side ? $end - $x1 : $x0 - $end)}]
          if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest <= [ord::microns_to_dbu $reach]} { continue }
        # as close to the end as every TopMetal1 shape of either net allows
        set others {}
        foreach other {VDD VSS} {
          foreach rect [edge_straps_rects [$block findNet $other] TopMetal1] {
            lassign $rect x0 ry0 x1 ry1
            if {$ry0 < $high + $clearance && $ry1 > $low - $clearance} { lappend others [list $x0 $x1] }
          }
        }
        set x0 [expr {$side ? $end - $width : $end}]
        set moved 1
        while {$moved} {
          set moved 0
          foreach other $others {
            lassign $other ox0 ox1
            if {$ox0 < $x0 + $width + $clearance && $ox1 > $x0 - $clearance} {
              set x0 [expr {$side ? $ox0 - $clearance - $width : $ox1 + $clearance}]
              set moved 1
            }
          }
        }
        set x1 [expr {$x0 + $width}]
        set from [expr {$side ? $end - $x0 : $x1 - $end}]
        puts [format "edge_straps: %s rows ending at x %.2f (%s), y %.2f to %.2f: nearest strap %s um, new strap x %.2f to %.2f" \
          $name [ord::dbu_to_microns $end] [expr {$side ? "east" : "west"}] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] \
          [expr {$nearest eq "" ? "none" : [format %.2f [ord::dbu_to_microns $nearest]]}] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
        if {$from > [ord::microns_to_dbu $reach]} {
          error "edge_straps: no room for a $name strap within $reach um of x [ord::dbu_to_microns $end]"
        }
        if {$dry_run} { continue }
        set rails [edge_straps_rects $net Metal1]
        set stack [edge_straps_stack $net $rails]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $tm1 $x0 $low $x1 $high STRIPE
        set x [expr {($x0 + $x1) / 2}]
        set vias 0
        foreach rect $rails {
          lassign $rect rx0 ry0 rx1 ry1
          set y [expr {($ry0 + $ry1) / 2}]
          if {$rx0 <= $x0 && $rx1 >= $x1 && $y0 <= $y && $y <= $y1} {
            foreach via $stack {
              odb::dbSBox_create $wire $via $x $y STRIPE
            }
            incr vias
          }
        }
        if {$vias == 0} {
          error "edge_straps: the $name strap at x [ord::dbu_to_microns $x0] meets no rail"
        }
        puts "edge_straps: $vias via stacks"
        incr added
      }
    }
  }
  return $added
}
