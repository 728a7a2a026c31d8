source flow/common.tcl
source flow/eco_settings.tcl
set corner $::env(CDEC_CORNER)
read_kit $corner
read_db $build/[dict get {slow 10_route fast 10_eco_slow} $corner].odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PARASITICS
# The routed wires come extracted from a session of their own (scripts/extract_parasitics.tcl). OpenRCX re-encodes
# the wires of the database that it extracts, and saved with the repairs those wires gave the router over two
# million violations. Nets that the slow session changed have no wires yet, and the fast session times them without wire
# load. The port budgets count from the register whose clock arrival is nearest the mean, which the SDC finds as it
# is read, so the wires are loaded before the SDC and read again after it, as sign-off does.
set spef $build/[dict get {slow 10_route fast 10_eco_slow} $corner].spef
read_spef $spef

set ::clock_tree_built 1
read_constraints func
read_spef $spef
set_flow_dont_use

# scan_en stays free as in the repairs after the tree, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
# The enable itself is constant in both modes that sign-off times, so its paths to SE and to the clock gates are
# left out here; only the paths between scan flops that it opens are meant.
set_false_path -from [get_ports scan_en]
report_parasitic_annotation

# LAYERS
# The same as at global routing, so that rerouted tree nets keep to M5 and M6.
set_routing_layers -signal [join $router_layers -] -clock [join $::grade_clock_layers -]
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment {M3-M7} 0.25

proc report_state {label} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "eco $::corner $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations"
}
report_state "on the routed database"

# SNAPSHOT
# A net whose pins are added, moved or resized below loses its wires, and the router connects it again.
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # A threshold flavour's cell has the same shapes as the others, so a swap keeps the net's wires.
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} footprint
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $terms]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

if {$eco_reroute} {
  global_route -start_incremental
}

# THRESHOLD FLAVOURS
# A pin over its limit gets a driver of the next faster flavour of the same cell (R to L to SL), one step a round.
# Nothing moves and no wire changes. Data pins are held to 160 ps less 8 ps. Clock pins are held to 64 ps at SS:
# sign-off also bars 60 ps at registers' clock pins at TT, and on the second layout the worst such pin read 64.3 ps
# at TT and 71.7 ps at SS, a ratio of 0.90, so 64 ps at SS is about 57.5 ps at TT.
proc faster_flavour {cell} {
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $cell -> base flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  return [get_name [get_lib_cells -quiet ${base}_ASAP7_75t_$next]]
}

proc swap_flavours {} {
  set_max_transition 152 [current_design]
  set swapped 0
  for {set round 1} {$round <= 2} {incr round} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set listing [utl::redirectStringEnd]
    set drivers [dict create]
    foreach line [split $listing "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} continue
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      set faster [faster_flavour $cell]
      if {$faster eq ""} {
        puts "eco: $name ($cell) has no faster flavour"
        continue
      }
      replace_cell $inst [get_lib_cells $faster]
      puts "eco: $name from $cell to $faster"
      incr resized
    }
    puts "eco: flavour round $round, [dict size $drivers] drivers over the limit less the margin, $resized swapped"
    incr swapped $resized
    if {$resized == 0} break
  }

  # The timer leaves the SDC's clock-path limit out of its count, so the registers' clock pins are read one by one.
  for {set round 1} {$round <= 2} {incr round} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || ![string is double $slew] || $slew <= 64.0} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} continue
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      set faster [faster_flavour $cell]
      if {$faster eq ""} {
        puts "eco: clock driver $name ($cell) has no faster flavour"
        continue
      }
      replace_cell $inst [get_lib_cells $faster]
      puts "eco: clock driver $name from $cell to $faster"
      incr resized
    }
    puts "eco: clock round $round, [dict size $drivers] drivers of register clock pins over 64 ps, $resized swapped"
    incr swapped $resized
    if {$resized == 0} break
  }
  set_max_transition 160 [current_design]
  return $swapped
}

# SETUP BY THRESHOLD FLAVOUR
# Hold buffers placed after the last setup repair at global route can leave a few paths short at SS, such as a reset
# register to llr_ready through RVT wire buffers, and a faster flavour closes them without a wire change.
# A setup path with less than the margin gets faster flavours on its data cells (R to L to SL), worst paths first,
# one step a round. A cell is left alone where a hold path through it has less than the hold guard at SS, since a
# faster cell also shortens the hold paths that run through it. The paths are read whole before any slack is asked
# for, since a timing query ends the found paths.
proc swap_for_setup {margin hold_guard} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} {
      puts "eco: setup round $round, no path under $margin ps"
      break
    }
    set count [llength $ends]
    set worst [get_property [lindex $ends 0] slack]
    set outputs [dict create]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        dict set outputs [get_full_name $pin] 1
      }
    }
    set cells [dict create]
    set guarded 0
    foreach name [dict keys $outputs] {
      set pin [get_pins $name]
      if {[llength [get_property $pin clocks]]} continue
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      # The database keeps bus brackets escaped, so the instance is looked up from the timer's own object.
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      set hold [get_property $pin slack_min]
      if {$hold ne "" && [string is double $hold] && $hold < $hold_guard} {
        incr guarded
        continue
      }
      dict set cells $inst_name 1
    }
    set resized 0
    foreach name [dict keys $cells] {
      set inst [get_cells $name]
      set faster [faster_flavour [get_property $inst ref_name]]
      if {$faster eq ""} continue
      replace_cell $inst [get_lib_cells $faster]
      incr resized
    }
    puts [format "eco: setup round %d, %d paths under %.1f ps (worst %.1f ps), %d data cells, %d swapped,\
      %d left for hold" $round $count $margin $worst [dict size $cells] $resized $guarded]
    incr swapped $resized
    if {$resized == 0} break
  }
  return $swapped
}

# SETUP SLACK BY CELL
# Written by the slow session for the fast one, which may slow a cell down only where its setup at SS has room.
proc write_setup_slack {path} {
  set names {}
  set pins [get_pins -of_objects [get_cells *] -filter "direction==output"]
  foreach pin $pins {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  set handle [open $path w]
  foreach pin $pins name $names {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack]} {
      set slack 1e6
    }
    puts $handle "$name $slack"
  }
  close $handle
  puts "eco: setup slack of [llength $pins] output pins written to $path"
}

# HOLD BY THRESHOLD FLAVOUR
# A hold path under the margin at FF gets a slower flavour (SL to L to R) on one of its cells, the one with the most
# setup slack at SS, and only where that is at least the setup guard. A swap changes no shape, so no wire moves. Each
# swap takes the guard's worth of setup from that cell's record, so that no cell is slowed twice on the same room.
proc slower_flavour {cell} {
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $cell -> base flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  return [get_name [get_lib_cells -quiet ${base}_ASAP7_75t_$next]]
}

proc swap_for_hold {margin setup_path setup_guard} {
  set setup [dict create]
  set handle [open $setup_path]
  while {[gets $handle line] >= 0} {
    lassign $line name slack
    if {![dict exists $setup $name] || $slack < [dict get $setup $name]} {
      dict set setup $name $slack
    }
  }
  close $handle
  if {![dict size $setup]} {
    error "eco fast: no setup slack in $setup_path"
  }

  set swapped 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} {
      puts "eco: hold round $round, no path under $margin ps"
      break
    }
    set count [llength $ends]
    set worst [get_property [lindex $ends 0] slack]
    set paths {}
    foreach end $ends {
      set names {}
      foreach point [get_property $end points] {
        lappend names [get_full_name [get_property $point pin]]
      }
      lappend paths $names
    }

    set cells [dict create]
    set stuck 0
    foreach names $paths {
      set best ""
      set best_slack 0.0
      foreach name $names {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        if {[llength [get_property $pin clocks]]} continue
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $setup $inst_name]} continue
        set slack [dict get $setup $inst_name]
        if {$slack < $setup_guard || $slack <= $best_slack} continue
        if {[slower_flavour [get_property [get_cells $inst_name] ref_name]] eq ""} continue
        set best $inst_name
        set best_slack $slack
      }
      if {$best eq ""} {
        incr stuck
      } else {
        dict set cells $best 1
      }
    }
    set resized 0
    foreach name [dict keys $cells] {
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      set slower [slower_flavour $cell]
      replace_cell $inst [get_lib_cells $slower]
      dict set setup $name [expr {[dict get $setup $name] - $setup_guard}]
      puts "eco: hold $name from $cell to $slower"
      incr resized
    }
    puts [format "eco: hold round %d, %d paths under %.1f ps (worst %.2f ps), %d swapped, %d without a cell to slow" \
      $round $count $margin $worst $resized $stuck]
    incr swapped $resized
    if {$resized == 0} break
  }
  return $swapped
}

if {!$eco_reroute} {
  if {$corner eq "slow"} {
    swap_flavours
    # Setup is held to 10 ps at SS and hold to 30 ps at SS on the cells swapped for it.
    swap_for_setup 10.0 30.0
    write_setup_slack $build/10_eco_slow_setup.txt
  } else {
    # A hold buffer would need the router, so hold is mended by flavour alone, to 3 ps at FF, on cells with 40 ps
    # of setup at SS. The ECO's FF hold came within 0.05 ps of sign-off's on the fourth and fifth layouts.
    swap_for_hold 3.0 $build/10_eco_slow_setup.txt 40.0
  }
} elseif {$corner eq "slow"} {

  # CLOCK NET TRANSITIONS
  # repair_design leaves the tree alone. A tree net over the clock limit, less a 4 ps margin, gets a stronger
  # driver of the same kind and threshold flavour, one step at a time.
  set clock_limit 76.0
  set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set gate_steps {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  proc clock_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && [string is double $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    return $worst
  }
  proc next_size {cell steps} {
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> size flavour]} {
      return ""
    }
    set index [lsearch -exact $steps $size]
    if {$index < 0 || $index + 1 >= [llength $steps]} {
      return ""
    }
    return [lindex $steps [expr {$index + 1}]]_ASAP7_75t_$flavour
  }

  set clock_nets {}
  foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    if {![llength [get_property $driver clocks]]} continue
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {![regexp {^(BUF|ICG)} $cell]} continue
    lappend clock_nets $net
  }
  for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    foreach net $clock_nets {
      set slew [clock_net_slew $net]
      if {$slew <= $clock_limit} continue
      set driver [get_pins -of_objects $net -filter "direction==output"]
      set inst [get_cells -of_objects $driver]
      set cell [get_property $inst ref_name]
      set steps [expr {[string match ICG* $cell] ? $gate_steps : $buffer_steps}]
      set bigger [next_size $cell $steps]
      if {$bigger eq ""} {
        puts [format "eco: clock net %s at %.1f ps, %s has no larger size" [get_full_name $net] $slew $cell]
        continue
      }
      replace_cell $inst [get_lib_cells $bigger]
      puts [format "eco: clock net %s at %.1f ps, %s from %s to %s" [get_full_name $net] $slew \
        [get_full_name $inst] $cell $bigger]
      incr resized
    }
    puts "eco: round $round, $resized clock drivers resized"
    if {$resized == 0} break
  }

  # DATA TRANSITIONS AND HOLD
  repair_design -slew_margin 10 -cap_margin 10

  # repair_design judges slew on its own wire estimate and left a few extracted nets over the limit (an INVx1
  # driving seven loads over 19 um). Their drivers get the next drive strength of their own cell, one step a
  # round, against the limit less 8 ps.
  proc next_drive {cell} {
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $cell -> base size suffix flavour]} {
      return ""
    }
    set best ""
    set best_size 0
    foreach candidate [get_lib_cells -quiet "${base}x*_ASAP7_75t_${flavour}"] {
      set name [get_property $candidate name]
      if {![regexp "^[string map {. \\.} $base]x(\\d+)(f?)_ASAP7_75t_${flavour}\$" $name -> other other_suffix]} continue
      if {$other <= $size} continue
      if {$best eq "" || $other < $best_size} {
        set best $name
        set best_size $other
      }
    }
    return $best
  }
  set_max_transition 152 [current_design]
  for {set round 1} {$round <= 3} {incr round} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set listing [utl::redirectStringEnd]
    set drivers [dict create]
    foreach line [split $listing "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [llength [get_property $pin clocks]]} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} continue
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      set stronger [next_drive $cell]
      if {$stronger eq ""} {
        puts "eco: $name ($cell) has no stronger drive"
        continue
      }
      replace_cell $inst [get_lib_cells $stronger]
      puts "eco: $name from $cell to $stronger"
      incr resized
    }
    puts "eco: round $round, [dict size $drivers] data nets over 152 ps, $resized drivers resized"
    if {$resized == 0} break
  }
  set_max_transition 160 [current_design]

  repair_timing -hold -hold_margin 5

} else {

  # HOLD AT THE FAST CORNER
  # Most misses here are the memories' 50 ps input hold, which the extracted wires left a few ps short.
  repair_timing -hold -hold_margin 5
}

# LEGALIZE
# Only new and resized cells may move; every other cell keeps its routed place.
if {$eco_reroute} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # REROUTE
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  puts "eco $corner: $added cells added, $changed nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_$corner.rpt
} else {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      incr changed
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  if {$changed || $added} {
    error "eco $corner: $added cells added and $changed nets changed, but the ECO routes nothing (eco_reroute 0)"
  }
  puts "eco $corner: no cell added, no net changed, no wire to route again"
}

# REPORT
# The changed nets have no wires yet and are timed without wire load, the rest on their extraction.
report_state "after the repair"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay min -format full_clock_expanded
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}

write_db $build/[dict get {slow 10_eco_slow fast 10_eco_repair} $corner].odb
