source flow/common.tcl
read_kit slow
read_db $build/10_eco.odb

# FILL
# Plain fillers only: decap cells carry metal that can break spacing to wires already routed. Each threshold
# flavour has its own, since a gap takes the implant of the cells beside it.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# OUTPUTS
write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog $build/11_final.v
write_verilog -include_pwr_gnd $build/11_final_pg.v
