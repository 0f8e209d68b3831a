# A net that the antenna rounds leave over the ratio had its new diodes
# joined to it over Metal4, beyond the part of the net that breaks the rule
# (u_pipe3.chan_row_data[46] at the top: a hold buffer's input 115 um along
# Metal3 from a partition pin, with three diodes 20 um away joined over
# Metal4, ratio 243 against 200 after five rounds). Each gate that still
# breaks the rule gets a diode in the row beside it; the net is routed
# again from its global route.

# the gate pins under a (VIOLATED) line of a check_antennas report
proc violating_gates {report} {
  set source [open $report]
  set pin ""
  set gates {}
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq ""} {
        close $source
        error "violating_gates: a violation outside any pin section in $report"
      }
      if {$pin ni $gates} { lappend gates $pin }
    }
  }
  close $source
  return $gates
}

proc gate_diodes {report} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set gates [violating_gates $report]
  if {![llength $gates]} {
    return 0
  }
  set nets {}
  set added 0
  global_route -start_incremental
  foreach gate $gates {
    set name $gate
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "gate_diodes: no instance for $gate"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set cell [odb::dbInst_create $block $diode "gate_diode_$added"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend nets $net
    incr added
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match gate_diode_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return $added
}
