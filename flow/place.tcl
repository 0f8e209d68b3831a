source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_OUT)/2_2_pdn.odb
set out $::env(FLOW_OUT)
tee -file $out/3_place_sdc.log [list read_sdc $::env(FLOW_SDC)]
# The functional constraints hold the scan enable register's output at 0
# as they hold the port; placement times its fan-out as before, with only
# the port held.
set scan_enable_q [get_pins -quiet {u_clock_ctrl.scan_enable$_DFF_P_/Q}]
if {[llength $scan_enable_q]} { unset_case_analysis $scan_enable_q }
source $platform/setRC.tcl

proc open_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

if {[open_supply_pins]} {
  error "[open_supply_pins] supply pins are on no net"
}

# every macro placed inside the core, on the manufacturing grid and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}

# a name in the constraints that matches nothing
set source [open $out/3_place_sdc.log]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} [read $source]]
close $source
if {$unmatched} {
  error "$unmatched names in $::env(FLOW_SDC) match nothing"
}

# Unconstrained endpoints, leaving out the scan pins, which stay open until
# the chains are stitched, and registers whose clock this mode holds still.
tee -quiet -file $out/3_place_setup.rpt { check_setup -verbose -unconstrained_endpoints }
set source [open $out/3_place_setup.rpt]
set unconstrained {}
foreach line [lrange [split [read $source] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {/SC[DE]$} $name]} continue
  set clock [get_pins -quiet [file dirname $name]/CLK]
  if {[llength $clock] && [sta::pin_sim_logic_value $clock] in {0 1}} continue
  lappend unconstrained $name
}
close $source
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints, e.g. [string trim [lindex $unconstrained 0]]"
}

# delay cells are kept for hold repair after the clock tree
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set_routing_layers -signal Metal2-$::env(FLOW_TOP_LAYER) -clock Metal2-$::env(FLOW_TOP_LAYER)

# A port net that reaches only partition pins is left as it is here; the
# partition's own input buffer stands behind the pin. At the top the pixel
# ports are left out too: they get their buffers in the north row after
# global placement. Scan ports are rewired by stitching.
set top_level [llength [get_cells -quiet -filter "ref_name == pcu_chan" *]]
set feedthroughs 0
foreach net [[ord::get_db_block] getNets] {
  if {![llength [$net getBTerms]] || ![llength [$net getITerms]]} continue
  set port [[lindex [$net getBTerms] 0] getName]
  if {[string match scan_* $port]} continue
  set through 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] || [$master getName] in $::env(FLOW_GRID_MACROS)} {
      set through 0
    }
  }
  if {$through || ($top_level && [regexp {^pix\d_} $port])} {
    $net setDoNotTouch 1
    incr feedthroughs
  }
}
puts "left $feedthroughs port nets out of port buffering"

# a buffer at every other switching port
buffer_ports -inputs -outputs

# buffer_ports skips inputs under case analysis; at the top test_mode reaches
# the whole die and clk_test the shift clock divider
if {$top_level} {
  foreach port {test_mode clk_test} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$port -net_name port_buffer_net_$port
  }
}

global_placement -density $::env(FLOW_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max > $::env(FLOW_OUT)/3_place_repair.rpt

# At the top long wires are split by length, once each lies in the north
# row, the south band or the centre region. test_mode is freed for repair,
# which leaves a net under case analysis alone, and held again after it.
if {$top_level} {
  source $::env(FLOW_DIR)/band_repeaters.tcl
  pixel_port_buffers
  band_junctions
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 500
  set_case_analysis 0 [get_ports test_mode]
} else {
  repair_design -slew_margin 10 -cap_margin 10
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence unbuffer,sizeup,swap,buffer,clone
detailed_placement -max_displacement 40
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max >> $::env(FLOW_OUT)/3_place_repair.rpt

# Ties are shared once the repairs are done: a tie removed ahead of
# repair_design, after the timing-driven placement, left the resizer a
# stale driver and it crashed.
source $::env(FLOW_DIR)/share_ties.tcl
share_ties 40.0 8
detailed_placement
check_placement -verbose

# every supply pin on its net, and each net a connected grid
global_connect
if {[open_supply_pins]} {
  error "[open_supply_pins] supply pins are on no net after placement"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUT)/3_place.odb
