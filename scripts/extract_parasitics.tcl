source flow/common.tcl
read_kit slow
read_db $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)

# The technology LEF gives the cuts no resistance, so they take the platform's via values (kilohms in its RC script).
set rc_script [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_script

# The platform's RCX rules hold one process corner, which serves the slow and the fast timing corner alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
file delete [[ord::get_db_block] getName].totCap

# write_spef only warns when nothing was extracted, as on a database without detailed routing.
if {![file exists $spef] || [file size $spef] == 0} {
  puts "extract_parasitics FAIL: no SPEF written for $::env(CHECK_DB)"
  exit 1
}
puts "extract_parasitics: [file size $spef] bytes in $spef"
