source flow/common.tcl
read_kit slow
read_db $build/10_route.odb

# FILL
filler_placement [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $cell _ASAP7_75t_L}]
global_connect
check_placement -verbose

# OUTPUTS
write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog $build/11_final.v
write_verilog -include_pwr_gnd $build/11_final_pg.v
