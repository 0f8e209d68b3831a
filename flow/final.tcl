source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FLOW_OUT)/5_3_eco.odb

# plain fill only: the kit's decap cells break M1.b
set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fill
check_placement -verbose
global_connect

set out $::env(FLOW_OUT)
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill $out/6_final.v
