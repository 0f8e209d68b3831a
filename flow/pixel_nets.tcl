# The pixel inputs run from the north-edge ports through the north row into
# the partitions and meet hold by the partitions' clock lead (see the clock
# tree stage); the row has no room for delay cells. In a development run
# the hold repair put 21 delay cells before channel 3's pixel ports at the
# clock tree stage and more at global route, where the row could not be
# legalized (DPL-0036). The port nets and the nets into the partitions'
# pixel pins are kept out of hold repair, and sign-off and flat timing judge
# their hold. The valid and start-of-line branches to the capture control's
# registers stay open to repair.
proc pixel_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pixel 0
    foreach bterm [$net getBTerms] {
      if {[regexp {^pix[0-9]_} [$bterm getName]]} { set pixel 1 }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "pcu_chan" && [regexp {^pix_} [[$iterm getMTerm] getName]]} { set pixel 1 }
    }
    if {$pixel} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}
