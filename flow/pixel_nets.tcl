# The pixel inputs run from the north-edge ports through the north row into
# the partitions and meet hold by the partitions' clock lead (see the clock
# tree stage). The flow's two-corner session gives the partitions' clocks,
# which run through the group clock muxes, the slow corner's latency at the
# fast corner too, so its hold repair saw those inputs fail and strung delay
# cells into the north row: in a development run, channel 3's pixel inputs
# then missed setup by 2.3 ns at global route and the row could not be
# legalized (DPL-0036). Those nets are kept out of hold repair; sign-off and
# flat timing, one corner at a time, judge their hold.
proc pixel_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pixel 0
    foreach bterm [$net getBTerms] {
      if {[regexp {^pix[0-9]_} [$bterm getName]]} { set pixel 1 }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^pixel_(port|branch)_} [$inst getName]]} { set pixel 1 }
      if {[[$inst getMaster] getName] eq "pcu_chan" && [regexp {^pix_} [[$iterm getMTerm] getName]]} { set pixel 1 }
    }
    if {$pixel} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}
