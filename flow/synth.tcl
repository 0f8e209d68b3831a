yosys -import

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
set cell_lib $::env(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# cells and memories as black boxes
read_liberty -lib $cell_lib
foreach lib [glob $::env(FLOW_SRAM)/lib/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty -lib $lib
}

set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module $::env(FLOW_BLACKBOX) { lappend slang_args --blackboxed-module $module }
read_slang {*}$::env(FLOW_RTL) {*}$slang_args
hierarchy -check -top $top

# Arrays become flip-flops before synth, so that each element keeps its RTL
# name. Synth's memory passes packed u_pending's eight header entries into
# two 252-bit words, whose bits the comparison with the RTL paired with the
# wrong entries.
yosys proc
memory_collect
memory_map

# coarse and fine mapping, hierarchy kept for the per-unit count
synth -top $top -run :fine
memory_map
opt -full
techmap
opt -fast -purge

# registers are named after their output wires so that they keep the RTL names
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 0.015"
close $constr
abc -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr -D $::env(FLOW_CLOCK_PS) \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
opt_clean -purge
setundef -zero

tee -o $out/synth_units.rpt stat -liberty $cell_lib

flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

tee -o $out/synth_check.rpt check -mapped
tee -o $out/synth_stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
