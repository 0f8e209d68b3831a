# An SRAM input's own wire inside the macro takes up to 41% of the antenna
# ratio limit (the dual-port macros' B_ADDR[7], from the ANTENNAMAXAREACAR
# of their LEF), and check_antennas does not count it. Each SRAM input gets
# an sg13g2_antennanp beside its pin, so that the route joins the diode close
# to the pin, before the long wire; the diode counts only from the metal
# that joins it.
#
# Left out are nets driven by a tie cell (the BIST and delay pins), which
# placement shares among at most eight pins within 40 um and sets at their
# centre, so that their whole wire is short; and nets whose fanout would pass
# the Liberty limit of 8, which are counted and left to the antenna checks.
# A net that already has a diode within sram_diode_reach_um of the pin gets
# none. The procedure runs before timing repair, where buffers may then take
# an input away from its diode, and again after each repair.

set sram_diode_reach_um 40.0

proc sram_diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# returns the number of diodes placed; the caller legalizes them
proc sram_diodes {macros prefix} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu $::sram_diode_reach_um]
  set placed 0
  set full 0
  set index 0
  while {[$block findInst "$prefix$index"] ne "NULL"} { incr index }
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $macros} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [sram_diode_tied $net]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set loads 0
      set near 0
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} { incr loads }
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          set other_box [[$other getInst] getBBox]
          set dx [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x)}]
          set dy [expr {abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
          if {$dx + $dy <= $reach} { set near 1 }
        }
      }
      if {$near} continue
      if {$loads >= 8} {
        incr full
        continue
      }
      while {[$block findInst "$prefix$index"] ne "NULL"} { incr index }
      set cell [odb::dbInst_create $block $diode "$prefix$index"]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr placed
    }
  }
  if {$placed} {
    global_connect
  }
  puts "sram_diodes: $placed diodes placed at SRAM inputs, $full inputs left without one at the fanout limit"
  return $placed
}
