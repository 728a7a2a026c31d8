source flow/common.tcl
read_kit slow
read_verilog $build/1_synth.v
link_design -hier cdec

# MODULE OF EVERY HIERARCHICAL INSTANCE
# The later stages work on a flat database, which keeps each instance's path in its name but not its module.
set map [open $build/2_modules.tcl w]
foreach modinst [[ord::get_db_block] getModInsts] {
  regsub {\$.*} [[$modinst getMaster] getName] {} module
  puts $map [list dict set ::cdec_modules [$modinst getHierarchicalName] $module]
}
close $map
