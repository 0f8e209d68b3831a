# Antenna diodes at the hardened blocks. check_antennas does not count the
# metal and gates inside them. A partition's abstract carries the summed
# gate and diffusion areas of its pins, but not the layer on which the
# driver's diffusion joins a net, and a diffusion protects a gate only from
# the layer whose metal joins it: check_antennas passed two top nets from a
# partition's outputs to hold buffers that the strict antenna deck read at
# 247 and 271 on Metal4 against 200. An SRAM input's own wire inside the
# macro takes up to 41% of the ratio limit (the dual-port macros' B_ADDR[7],
# from the ANTENNAMAXAREACAR of their LEF). So an sg13g2_antennanp is placed
# beside each input pin of an SRAM or a partition, and beside each gate
# that a partition's output drives, so that the route joins it close to the
# pin or gate, before the long wire.
#
# A site that already has a diode of its net within block_diode_reach_um
# gets none, nor does a partition input whose driver lies within twice that
# distance, where the whole wire between them is short (the pixel inputs'
# port buffers 44 to 50 um from the pins in the north row, where the diodes
# placed at the pins were pushed up to 90 um away along the row). Left out are SRAM
# inputs driven by a tie cell (the BIST and delay pins), which placement
# shares among at most eight pins within 40 um and sets at their centre, so
# that their whole wire is short; and sites on nets whose fanout would pass
# the Liberty limit of 8, which are counted and left to the antenna checks.
# The procedure runs before timing repair, and again after each repair,
# whose buffers can take a pin or gate away from its diode: hold buffers on
# a partition's outputs left the diodes beside the registers behind them
# 180 to 270 um away.

set block_diode_reach_um 40.0

proc block_diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the middle of an instance terminal's box
proc block_diode_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a diode of the net whose cell's middle lies within reach of x y, or with
# drivers set a standard-cell driver within twice the reach
proc block_diode_near {net x y reach drivers} {
  foreach other [$net getITerms] {
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master getName] ne "sg13g2_antennanp" &&
        !($drivers && [$other isOutputSignal] && ![$master isBlock])} continue
    set box [$inst getBBox]
    set ox [expr {([$box xMin] + [$box xMax]) / 2}]
    set oy [expr {([$box yMin] + [$box yMax]) / 2}]
    set limit [expr {[$master getName] eq "sg13g2_antennanp" ? $reach : 2 * $reach}]
    if {abs($ox - $x) + abs($oy - $y) <= $limit} { return 1 }
  }
  return 0
}

proc block_diode_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# returns the number of diodes placed; the caller legalizes them
proc block_diodes {sram_masters partition_master} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu $::block_diode_reach_um]
  set placed 0
  set full 0
  set index 0
  foreach macro [$block getInsts] {
    set master [[$macro getMaster] getName]
    if {$master in $sram_masters} {
      set kind sram
    } elseif {$master eq $partition_master} {
      set kind partition
    } else {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      set sites {}
      if {[$iterm isInputSignal]} {
        if {$kind eq "sram" && [block_diode_tied $net]} continue
        lappend sites $iterm
      } elseif {$kind eq "partition" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] &&
              [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend sites $load
          }
        }
      }
      set drivers [expr {$kind eq "partition" && [$iterm isInputSignal]}]
      foreach site $sites {
        lassign [block_diode_centre $site] x y
        if {[block_diode_near $net $x $y $reach $drivers]} continue
        if {[block_diode_loads $net] >= 8} {
          incr full
          continue
        }
        set prefix [expr {$kind eq "sram" ? "sram_diode_" : "edge_diode_"}]
        while {[$block findInst "$prefix$index"] ne "NULL"} { incr index }
        set cell [odb::dbInst_create $block $diode "$prefix$index"]
        set box [$site getBBox]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr placed
      }
    }
  }
  if {$placed} {
    global_connect
  }
  puts "block_diodes: $placed diodes placed, $full sites left without one at the fanout limit"
  return $placed
}
