source flow/common.tcl
set corner $::env(CDEC_CORNER)
read_kit $corner
read_db $build/[dict get {slow 8_cts fast 9_global_route_slow} $corner].odb
set ::clock_tree_built 1
read_constraints func
set_flow_dont_use

# LAYERS
# Signals route on M2 to M7 (M1 holds the cells' own wiring), the tree above the leaf buffers on M5 and M6 only.
set_routing_layers -signal [join $router_layers -] -clock [join $::grade_clock_layers -]

# M2 carries most of the cells' pin access, so it keeps more of its tracks in reserve than the layers above. With
# M2 at 0.5 and M3 at 0.3 the first global route of 170,000 cells was still removing overflow after 20 minutes.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment {M3-M7} 0.25

# GLOBAL ROUTE
# The fast session works on the slow session's routes, which the database keeps. Routed again there, some nets took
# other paths, and 53 pins that the slow session had repaired were over the slew limit again (up to 320 ps at FF).
file mkdir $build/reports
if {$corner eq "slow"} {
  global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

  # ANTENNAS
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas
}

# TIMING ON THE ROUTE ESTIMATE
# Repairs go in by incremental routing, which reroutes only the nets that they touched. The port budgets count from
# the register whose clock arrival is nearest the mean, which the SDC picks as it is read; read before the wires,
# it picked a later register than sign-off does and hid input hold misses, so the constraints are read again on
# the route estimate.
estimate_parasitics -global_routing
read_constraints func
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
# The enable itself is constant in both modes that sign-off times, so its paths to SE and to the clock gates are
# left out here; only the paths between scan flops that it opens are meant.
set_false_path -from [get_ports scan_en]
# On the first routed database sign-off's extraction moved the worst hold slack at the slow corner from +8.7 ps
# here to -13.9 ps, and setup the other way, from +7.0 to +47.8 ps, so the estimate is optimistic for hold. The
# slow corner is repaired with 30 ps of margin, the 22 ps gap and some room, which costs under 200 buffers. At the
# fast corner sign-off's misses were at the macros' inputs, which the tree stage now clocks 20 ps earlier. On the
# slow session's routes no fast-corner endpoint is under 0 ps before repair, 41 are under 10 ps and 3,630 under
# 15 ps, so the fast corner's margin is 12 ps, and the ECO stage takes what extraction shows beyond it. Slew keeps
# 40% of margin against the wire that extraction adds (below).
set hold_margin [dict get {slow 30 fast 12} $corner]
global_route -start_incremental
if {$corner eq "slow"} {
  repair_design -slew_margin 40 -cap_margin 10
  repair_timing -setup -repair_tns 100 -max_passes 10
  # Setup repair resizes and buffers after the slew repair, so slew is repaired again once it is done. The margin
  # is 40%: on the second layout an AO32x1 driving a 60 um net read 104.9 ps at the end of this session (8.75 fF
  # of wire) and 174.6 ps extracted (14.8 fF), a ratio of 1.66, which a limit of 96 ps covers; at 30% (112 ps)
  # four such nets ended between 151 and 175 ps on the extraction.
  repair_design -slew_margin 40 -cap_margin 10
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental_$corner.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
puts "global_route $corner: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
set_max_transition 96 [current_design]
puts "global_route $corner: [sta::max_slew_violation_count] pins over 96 ps, the slew repair's margin, on the estimate"
set_max_transition 160 [current_design]

if {$corner eq "slow"} {
  write_db $build/9_global_route_slow.odb
  exit
}

# CLOCK ROUTES ON THEIR OWN
# Routed together with the signal nets, some tree nets went round the bank columns: on the final database of the
# fourth layout from synthesis clknet_5_3__leaf_clk_regs, whose pins span 79.6 um, took 244 um of wire down below
# bank 2 and back, and its far leaf buffers saw 151.9 ps of transition at SS against the 80 ps clock limit (release
# 1.0's final database had such a net too, net7729 with 114.5 um of wire for pins 29.8 um apart). Eight clock nets
# reached over 15 um beyond their pins' box. Routed again alone, with every other signal net marked special for the run so that it keeps its guides,
# the tree takes the direct paths over the banks, where M6 has room (126 of about 330 free tracks used over bank 0
# on that database): on that layout's global route the same step left no clock net beyond its box but the two
# port nets. The timing above was read on the shared routes, which overstate those few nets.
set block [ord::get_db_block]
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  $net setSpecial
  lappend rerouted $net
}
global_route -congestion_iterations 100
foreach net $rerouted {
  $net clearSpecial
}
puts "global_route: clock nets routed again on their own, [llength $rerouted] signal nets kept as routed"

# CLOCK GUIDES
# The global router still gives some nets above the leaf buffers runs of several gcells on M2 to M4 (211 um on
# M4 in the first routed database, where detailed routing left 380 um of such clock wire off M5 and M6). Each run
# moves to the tree layer of its direction, M6 across and M5 upright, and keeps its end gcells on its own layer
# with guides up to the tree layer, so the guides of the net stay connected.
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

set tech [ord::get_db_tech]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2
set moved_length 0.0
set moved_nets 0
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set above_leaves 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![tree_cell [$iterm getInst]]} {
      set above_leaves 0
      break
    }
  }
  if {!$above_leaves} continue
  lappend tree_nets $net
  set moved 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > 4} continue
    set box [$guide getBox]
    set across [expr {[$box dx] > [$box dy]}]
    set gcell [expr {min([$box dx], [$box dy])}]
    if {max([$box dx], [$box dy]) <= $gcell} continue
    set target_level [expr {$across ? 6 : 5}]
    set target [$tech findRoutingLayer $target_level]
    # The moved run is widened by a gcell to each side across its direction. The core grid's M6 strap pairs cover
    # a whole gcell row every 5.4 um (and the M5 pairs half a column): on the second routed database 171 of the
    # 253 um of horizontal tree wire left on M2 to M4 lay within a gcell of an M6 pair, where a guide one row tall
    # gave the router no M6 track and it went back to M4.
    if {$across} {
      set wide [list [$box xMin] [expr {max($die_y1, [$box yMin] - $gcell)}] [$box xMax] \
        [expr {min($die_y2, [$box yMax] + $gcell)}]]
    } else {
      set wide [list [expr {max($die_x1, [$box xMin] - $gcell)}] [$box yMin] \
        [expr {min($die_x2, [$box xMax] + $gcell)}] [$box yMax]]
    }
    odb::dbGuide_create $net $target $target [odb::new_Rect {*}$wide] 0
    if {$across} {
      set ends [list [list [$box xMin] [$box yMin] [expr {[$box xMin] + $gcell}] [$box yMax]] \
        [list [expr {[$box xMax] - $gcell}] [$box yMin] [$box xMax] [$box yMax]]]
    } else {
      set ends [list [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $gcell}]] \
        [list [$box xMin] [expr {[$box yMax] - $gcell}] [$box xMax] [$box yMax]]]
    }
    foreach end $ends {
      for {set stack $level} {$stack < $target_level} {incr stack} {
        odb::dbGuide_create $net [$tech findRoutingLayer $stack] [$tech findRoutingLayer [expr {$stack + 1}]] \
          [odb::new_Rect {*}$end] 0
      }
      # At each end, M5 and M6 reach across the widened run too, so that the stack can step to a free row or
      # column on the tree layers.
      lassign $end x1 y1 x2 y2
      if {$across} {
        set end_wide [list $x1 [expr {max($die_y1, $y1 - $gcell)}] $x2 [expr {min($die_y2, $y2 + $gcell)}]]
      } else {
        set end_wide [list [expr {max($die_x1, $x1 - $gcell)}] $y1 [expr {min($die_x2, $x2 + $gcell)}] $y2]
      }
      odb::dbGuide_create $net [$tech findRoutingLayer 5] [$tech findRoutingLayer 6] [odb::new_Rect {*}$end_wide] 0
      odb::dbGuide_create $net [$tech findRoutingLayer 6] [$tech findRoutingLayer 6] [odb::new_Rect {*}$end_wide] 0
    }
    set moved_length [expr {$moved_length + (max([$box dx], [$box dy]) - $gcell) / double([$block getDbUnitsPerMicron])}]
    odb::dbGuide_destroy $guide
    set moved 1
  }
  incr moved_nets $moved
}
puts [format "global_route: %.1f um of tree guides in %d nets moved from M2 to M4 to M5 and M6" $moved_length $moved_nets]

# The global router's own M5 and M6 guides of these nets are one gcell wide as well, and on the release 1.0 run's
# final database most of the 239.3 um left off M5 and M6 was M4 beside such a guide: for example 4.5 um along
# y = 73.3 um, where the guide's row (72.96 to 73.53 um) lies almost wholly under an M6 strap pair (72.73 to
# 73.40 um). Each of them is widened by a gcell to each side across its direction, and a guide of a single gcell
# (a pin's or a turn's) to every side, so that the router finds a free track of the tree layer next to it.
set widened 0
foreach net $tree_nets {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    if {$level != 5 && $level != 6} continue
    set box [$guide getBox]
    set gcell [expr {min([$box dx], [$box dy])}]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$box dy] <= $gcell} {
      set y1 [expr {max($die_y1, $y1 - $gcell)}]
      set y2 [expr {min($die_y2, $y2 + $gcell)}]
    }
    if {[$box dx] <= $gcell} {
      set x1 [expr {max($die_x1, $x1 - $gcell)}]
      set x2 [expr {min($die_x2, $x2 + $gcell)}]
    }
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    incr widened
  }
}
puts "global_route: $widened M5 and M6 guides of [llength $tree_nets] tree nets widened by a gcell"

write_db $build/9_global_route.odb
