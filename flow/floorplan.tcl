source flow/common.tcl
source $build/2_modules.tcl
read_kit slow
read_db $build/2_scan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

# TIE CELLS
# Synthesis leaves one tie cell per module, some driving close to 200 pins; each load gets a tie of its own.
# The synthesis buffers stay: without them placement spread the high-fanout nets, and repair then chained buffers
# along them, which doubled the worst setup slack.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# SIZE
# The outline was fixed at RTL freeze, from 52% utilization of the L for the frozen RTL; later syntheses keep its
# die and notch corners, and the utilization that results is only reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]

lassign $frozen_die die_right die_top
lassign $frozen_notch die_notch_x die_notch_y
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_right - $margin_x}]
set core_top [expr {$die_top - $margin_y}]
set notch_x [expr {$die_notch_x - $margin_x}]
set notch_y [expr {$die_notch_y - $margin_y}]

set core_l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $notch_x) * ($core_top - $notch_y)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (aspect %.3f), notch %.3f x %.3f um (%.1f%% x %.1f%%) from x %.3f y %.3f" \
  $die_right $die_top [expr {$die_right / $die_top}] [expr {$die_right - $die_notch_x}] [expr {$die_top - $die_notch_y}] \
  [expr {100 * ($die_right - $die_notch_x) / $die_right}] [expr {100 * ($die_top - $die_notch_y) / $die_top}] $die_notch_x $die_notch_y]
puts [format "floorplan: core L %.0f um2, utilization %.1f%%" $core_l_area [expr {100 * ($cell_area + $macro_area) / $core_l_area}]]

# OUTLINE
# OpenROAD accepts the L as a polygon die and cuts its rows, but global placement then charges the area outside
# the polygon to every placement region, which leaves each unit region a negative free area. The die is therefore
# the bounding rectangle, and the notch is closed to cells (no rows) and to wiring (obstructions on every layer).
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
set upper_sites [expr {round(($notch_x - $core_left) / $site_width)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= round($notch_y * $dbu)} continue
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $upper_sites [$site getWidth]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer [expr {round($die_notch_x * $dbu)}] [expr {round($die_notch_y * $dbu)}] \
    [expr {round($die_right * $dbu)}] [expr {round($die_top * $dbu)}]
}
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Macro corners go on a 0.432 um grid in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks), so that
# the pins of the unrotated macros sit on M4 tracks.
proc place_macro_at {inst x y orientation} {
  if {$orientation ni {R0 MY}} {
    error "floorplan: [$inst getName] must stand upright (R0 or MY), not $orientation"
  }
  set x [snap $x 0.432]
  set y [snap $y 2.16]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] $orientation \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set channel_memories {}
set banks {}
set stacks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256" && [regexp {^u_ch([01])/u_mem$} [$inst getName] -> index]} {
    dict set channel_memories $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {^g_bank\\\[([0-9]+)\\\]\.u_bank/u_mem$} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {^g_unit\\\[([0-9]+)\\\]\.u_siso/u_stack/u_mem$} [$inst getName] -> index]} {
    dict set stacks $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro [$inst getName] ($master) has no place in the plan"
  }
}
set units [dict size $stacks]
if {[dict size $channel_memories] != 2 || [dict size $banks] != 8 || $units ni {2 4}} {
  error "floorplan: found [dict size $channel_memories] channel memories, [dict size $banks] banks and $units stacks"
}

set ram_master [[dict get $channel_memories 0] getMaster]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Both channel memories stand upright, since the bit cells' fins must keep the die's direction. CH0 fills the
# top of the upper leg beside the notch, pins left toward its unit, with a channel on its right that takes the
# descriptor wires from the notch edge down to the input buffer. CH1 stands in the bottom-right corner of the
# lower leg, pins left toward the input buffer and its unit.
if {$core_top - $notch_y < $ram_height + $macro_halo} {
  error "floorplan: the upper leg is [format %.1f [expr {$core_top - $notch_y}]] um tall, too short for CH0 upright"
}
set ch0_x [expr {$notch_x - $descriptor_channel - $ram_width}]
set ch0_y [expr {$core_top - $ram_height}]
place_macro_at [dict get $channel_memories 0] $ch0_x $ch0_y R0
set ch0_x [um [[[dict get $channel_memories 0] getBBox] xMin]]
set ch0_y [um [[[dict get $channel_memories 0] getBBox] yMin]]
place_macro_at [dict get $channel_memories 1] [expr {$core_right - $ram_width}] $core_bottom R0
set ch1_x [um [[[dict get $channel_memories 1] getBBox] xMin]]

# Banks in the elbow: two columns of two on each side of the shift network, pins toward it (MY on the left,
# R0 on the right). A channel behind each inner column takes the outer column's pins.
set net_x [expr {($core_left + $notch_x) / 2}]
set net_y [expr {($core_bottom + $notch_y) / 2}]
set inner_left [expr {$net_x - $shift_net_width / 2 - $bank_width}]
set inner_right [expr {$net_x + $shift_net_width / 2}]
set columns [list \
  [expr {$inner_left - $bank_channel - $bank_width}] MY \
  $inner_left MY \
  $inner_right R0 \
  [expr {$inner_right + $bank_width + $bank_channel}] R0]
set rows [list [expr {$net_y + $macro_halo}] [expr {$net_y - $macro_halo - $bank_height}]]
set bank_slots {0 0 1 0 0 1 1 1 2 0 3 0 2 1 3 1}
dict for {index inst} $banks {
  lassign [lrange $bank_slots [expr {2 * $index}] [expr {2 * $index + 1}]] column row
  place_macro_at $inst [lindex $columns [expr {2 * $column}]] [lindex $rows $row] [lindex $columns [expr {2 * $column + 1}]]
}
set cluster_left [um [[[dict get $banks 0] getBBox] xMin]]
set cluster_right [um [[[dict get $banks 5] getBBox] xMax]]

# UNIT STACKS
# Four slots follow the data flow: U0 in the left half of the upper leg, U1 in its right half under and beside
# CH0, U2 and U3 between the banks and CH1. With two units each takes a leg. Each unit's window stack stands in
# its first slot, at the top edge in the upper leg and at the bottom edge in the lower leg. The units' cells
# place freely: in regions of their own they left global routing with overflow that it could not remove.
set upper_split [snap [expr {($core_left + $notch_x) / 2}] 0.432]
set lower_split [snap [expr {($cluster_right + $ch1_x) / 2}] 0.432]
set slots [list \
  [list $core_left $notch_y [expr {$upper_split - $macro_halo}] $core_top] \
  [list $upper_split $notch_y $notch_x [expr {$ch0_y - $macro_halo}]] \
  [list [expr {$cluster_right + $macro_halo}] $core_bottom $lower_split $notch_y] \
  [list $lower_split $core_bottom [expr {$ch1_x - $macro_halo}] $notch_y]]
set unit_slots [dict get {2 {0 2} 4 {0 1 2 3}} $units]

for {set unit 0} {$unit < $units} {incr unit} {
  set slot [lindex $unit_slots $unit]
  lassign [lindex $slots $slot] x1 y1 x2 y2
  set stack_x [expr {($x1 + $x2 - $bank_width) / 2}]
  if {$slot == 0} {
    place_macro_at [dict get $stacks $unit] $stack_x [expr {$core_top - $bank_height}] R0
  } elseif {$slot == 1} {
    place_macro_at [dict get $stacks $unit] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}] MY
  } else {
    place_macro_at [dict get $stacks $unit] $stack_x $core_bottom R0
  }
}

# PINS
# Each interface is spread evenly over its edge, on tracks, listed from the notch's inner corner outward.
proc place_pin_row {names layer_name from to} {
  global block tech dbu
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set depth 0.2
  lassign $from x1 y1
  lassign $to x2 y2
  set count [llength $names]
  set step [expr {1.0 / $count}]
  set index 0
  foreach name $names {
    set t [expr {($index + 0.5) * $step}]
    set x [expr {$x1 + $t * ($x2 - $x1)}]
    set y [expr {$y1 + $t * ($y2 - $y1)}]
    if {$x1 == $x2} {
      lassign [$grid getGridPatternY 0] origin lines pitch
      set y [expr {($origin + round(($y * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
      set x [expr {$x1 + ($x1 == 0 ? $depth / 2 : -$depth / 2)}]
      set size [list $depth 0.024]
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
      set x [expr {($origin + round(($x * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
      set y [expr {$y1 + ($y1 == 0 ? $depth / 2 : -$depth / 2)}]
      set size [list 0.024 $depth]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size -placed_status
    incr index
  }
}

proc bus {name high} {
  set bits {}
  for {set bit 0} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set edge_clearance 1.0
place_pin_row [concat llr_valid llr_ready [bus llr_data 191]] $pin_layer_vertical \
  [list [expr {$die_notch_x + $edge_clearance}] $die_notch_y] [list [expr {$die_right - $edge_clearance}] $die_notch_y]
place_pin_row [concat desc_valid desc_ready [bus desc_data 63]] $pin_layer_horizontal \
  [list $die_notch_x [expr {$die_notch_y + $edge_clearance}]] [list $die_notch_x [expr {$die_notch_y + $descriptor_pin_span}]]
place_pin_row [concat hd_valid hd_ready hd_last [bus hd_status 15] [bus hd_data 63]] $pin_layer_vertical \
  [list $cluster_left 0] [list $cluster_right 0]
place_pin_row [concat reg_req reg_we reg_ack [bus reg_addr 15] [bus reg_wdata 31] [bus reg_rdata 31]] $pin_layer_horizontal \
  [list 0 [expr {$core_bottom + $edge_clearance}]] [list 0 [expr {$notch_y - 4.0}]]
place_pin_row {reg_rst_n reg_clk clk rst_n} $pin_layer_horizontal \
  [list 0 [expr {$notch_y - 3.0}]] [list 0 [expr {$notch_y + 3.0}]]
place_pin_row [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]] $pin_layer_horizontal \
  [list 0 [expr {$notch_y + 4.0}]] [list 0 [expr {$core_top - $edge_clearance}]]

# TAPS
# Rows within a halo of every macro are cut, which keeps cells clear of the macro pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/3_floorplan.odb
