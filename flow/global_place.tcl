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
# Placement is by wire length only: at 250,000 cells the timing-driven mode spent over half an hour in the
# resizer's rebuffering estimate of each of its passes, and the placement stage repairs the design once instead.
global_placement -density $place_density -max_phi_coef 1.03 -overflow 0.1

write_db $build/5_global_place.odb
