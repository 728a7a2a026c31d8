source flow/common.tcl
read_kit fast
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# SUPPLY VIAS
# Vias landing on each M4 supply stripe of each macro; a stripe with none is not fed.
set unfed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] origin_x origin_y
  set width [[$inst getMaster] getWidth]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro_report: [$inst getName] stands [$inst getOrient]"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$block findNet [$mterm getName]]
    set counts {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set x1 [expr {$origin_x + ($mirrored ? $width - [$box xMax] : [$box xMin])}]
        set x2 [expr {$origin_x + ($mirrored ? $width - [$box xMin] : [$box xMax])}]
        set y1 [expr {$origin_y + [$box yMin]}]
        set y2 [expr {$origin_y + [$box yMax]}]
        set vias 0
        foreach swire [$net getSWires] {
          foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            if {[$wire xMax] <= $x1 || [$wire xMin] >= $x2 || [$wire yMax] <= $y1 || [$wire yMin] >= $y2} continue
            incr vias
          }
        }
        lappend counts $vias
      }
    }
    set fewest [tcl::mathfunc::min {*}$counts]
    if {$fewest == 0} {
      incr unfed
    }
    puts [format "macro_report: %-36s %s %2d stripes, %4d vias, fewest %d on a stripe" [$inst getName] \
      [$mterm getName] [llength $counts] [::tcl::mathop::+ {*}$counts] $fewest]
  }
}

# HOLD AT THE MACRO INPUTS, FAST CORNER
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set worst ""
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name in {clk rclk wclk}} continue
    set slack [get_property [get_pins "[$inst getName]/$name"] slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
  }
  set clock_pin [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "wclk"}]
  set latency [get_property [get_pins "[$inst getName]/$clock_pin"] arrival_min_rise]
  puts [format "macro_report: %-36s clock %6.1f ps, worst input hold slack %6.1f ps at %s" [$inst getName] \
    $latency $worst $worst_pin]
}

# HOLD CELLS
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "macro_report: %d hold cells, %.1f um2, %.2f%% of %.1f um2 of cells" $hold_cells $hold_area \
  [expr {100 * $hold_area / $cell_area}] $cell_area]
if {$unfed} {
  error "macro_report: $unfed macro supply pins have a stripe without a via"
}
