source flow/common.tcl
read_kit slow
read_db $build/6_place.odb
read_constraints $::env(CDEC_MODE)
check_constraints $::env(CDEC_MODE)
