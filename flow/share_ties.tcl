# The floorplan gives every tied pin a tie cell of its own. Once placed, the
# ties of one kind within a square of tie_bin_um share one cell, eight pins
# at most (the kit's fanout limit). A tie that drives a port stays alone,
# since scan stitching replaces the scan_out ties with the chains' ends.
proc share_ties {bin_um fanout} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu $bin_um]
  set before 0
  set after 0
  foreach master_name {sg13g2_tiehi sg13g2_tielo} {
    set bins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      set output [$inst findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      if {![llength $loads]} continue
      lassign [$inst getLocation] x y
      dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $inst $net $loads]
      incr before
    }

    dict for {key ties} $bins {
      set group {}
      set count 0
      foreach tie [concat $ties [list {}]] {
        set loads [lindex $tie 2]
        if {[llength $group] && ($tie eq {} || $count + [llength $loads] > $fanout)} {
          lassign [lindex $group 0] keeper keeper_net
          set x 0
          set y 0
          set pins 0
          foreach member $group {
            lassign $member inst net member_loads
            foreach iterm $member_loads {
              lassign [[$iterm getInst] getLocation] load_x load_y
              incr x $load_x
              incr y $load_y
              incr pins
              if {$net ne $keeper_net} {
                $iterm disconnect
                $iterm connect $keeper_net
              }
            }
            if {$inst ne $keeper} {
              odb::dbInst_destroy $inst
              odb::dbNet_destroy $net
            }
          }
          $keeper setLocation [expr {$x / $pins}] [expr {$y / $pins}]
          incr after
          set group {}
          set count 0
        }
        if {$tie eq {}} break
        lappend group $tie
        incr count [llength $loads]
      }
    }
  }
  puts "shared ties: $before became $after"
  return [list $before $after]
}
