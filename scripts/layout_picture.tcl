source flow/common.tcl
read_kit slow
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUPS
# Cells take the group of their unit or block by instance name; clock tree, tie, tap and repair cells stay in
# "other".
set groups {
  {^g_unit\[0\]} unit0
  {^g_unit\[1\]} unit1
  {^g_unit\[2\]} unit2
  {^g_unit\[3\]} unit3
  {^u_in_buf/} input_buffer
  {^u_out_buf/} output_buffer
  {^u_ldpc_ctrl/} ldpc_control
  {^u_turbo_ctrl/} turbo_control
  {^g_bank} banks
  {^u_regs/} registers
}

set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M1"} continue
  puts $out "notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set group macro
  } else {
    set group other
    foreach {pattern label} $groups {
      if {[regexp $pattern $name]} {
        set group $label
        break
      }
    }
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
