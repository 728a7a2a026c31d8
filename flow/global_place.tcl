source flow/common.tcl
read_kit slow
read_db $build/4_pdn.odb
read_constraints func
set_flow_dont_use

# PORT BUFFERS
# Every switching port gets a buffer next to its pin. The test controls are left free, so that they get one too.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# GLOBAL PLACEMENT
# The unit regions of the floorplan hold each unit's cells; the rest of the logic places freely. Placement is by
# wire length only: at 250,000 cells the timing-driven mode spends over half an hour in the resizer's rebuffering
# estimate of each of its passes, and the placement stage repairs the design once instead. The unit regions also
# spread more slowly than the rest of the logic, which meanwhile passes its lowest overflow and diverges
# (GPL-0307), so a smaller step limit and a stop at 20% overflow end each region before that.
global_placement -density $place_density -max_phi_coef 1.03 -overflow 0.2

write_db $build/5_global_place.odb
