# Cell and macro outlines of a placed or routed database, one line each, for flow/picture.py.
set database $::env(PICTURE_DB)
set listing $::env(PICTURE_LIST)
read_db $database
set block [ord::get_db_block]
set out [open $listing w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    puts $out "notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# GROUPS BY HIERARCHY
# Fill cells are left out, so that the routed design shows its logic.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "g_unit*" $name]} {
    set group "unit[string index [regsub {^g_unit\\?\[} $name {}] 0]"
  } elseif {[string match "u_turbo_ctrl*" $name]} {
    set group turbo
  } elseif {[string match "u_ldpc_ctrl*" $name]} {
    set group ldpc
  } elseif {[string match "u_in_buf*" $name] || [string match "u_out_buf*" $name]} {
    set group buffers
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match "*ENDCAP*" [$master getType]]} {
    continue
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
