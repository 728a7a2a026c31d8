source flow/common.tcl
read_kit slow
read_db $::env(CHECK_DB)

# The platform's RCX rules hold one process corner, which serves the slow and the fast timing corner alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
file delete [[ord::get_db_block] getName].totCap
