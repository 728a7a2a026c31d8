set database $::env(CHECK_DB)
set hold_limit [expr {[info exists ::env(CHECK_HOLD_LIMIT)] ? $::env(CHECK_HOLD_LIMIT) : 0.10}]
set hold_prefix hold   ;# repair_timing names its hold buffers hold1, hold2 and so on, under the module they sit in

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Taps, end caps, fill and decap are physical only and are left out of the total, as in the cell count.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {[string match *WELLTAP* $type] || [string match *ENDCAP* $type] || [string match *SPACER* $type] || \
      [string match "*DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${hold_prefix}* [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

# VERDICT
if {$hold_cells == 0} {
  puts "check_hold: note, no instance named ${hold_prefix}*, so either hold repair added nothing or it has not run"
}
if {$cell_area == 0} {
  puts "check_hold FAIL: no standard cells in $database"
  exit 1
}
set share [expr {$hold_area / $cell_area}]
puts [format "check_hold: %d hold buffers, %.1f um2 of %.1f um2 standard-cell area: %.2f%% (limit %.1f%%)" \
  $hold_cells $hold_area $cell_area [expr {100 * $share}] [expr {100 * $hold_limit}]]
if {$share >= $hold_limit} {
  puts "check_hold FAIL: hold buffers take [format %.2f [expr {100 * $share}]]% of the cell area"
  exit 1
}
puts "check_hold PASS"
