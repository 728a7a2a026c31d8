set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(CDEC_SETTINGS)
source [file join [file dirname $::env(CHECK_DB)] 2_modules.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc judge {ok item text} {
  puts [format "%-6s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# TARGETS
# The outline, macro and scan targets of the plan; the layers come from the locked limits. The outline is the
# one frozen with the RTL, and the utilization is reported only.
set target_aspect 1.3
set target_notch {0.40 0.45}
set target_chains 17
set limits [read [open signoff/cdec.limits.toml]]
regexp {\ntop_layer\s*=\s*"(M[0-9])"} $limits -> signal_top
regexp {\ntop_supply_layer\s*=\s*"(M[0-9])"} $limits -> supply_top

# OUTLINE
# The die is the L's bounding rectangle; the notch is the area that every routing layer obstructs at its top-right
# corner, and no row may reach into it.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set margin_x [um [expr {[$core xMin] - [$die xMin]}]]
set margin_y [um [expr {[$core yMin] - [$die yMin]}]]
set notch_left $width
set notch_bottom $height
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_left [um [$box xMin]]
    set notch_bottom [um [$box yMin]]
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
set notch_width [expr {($width - $notch_left) / $width}]
set notch_height [expr {($height - $notch_bottom) / $height}]
judge [expr {abs($width / $height - $target_aspect) < 0.01}] outline [format "die %.1f x %.1f um, aspect %.3f" $width $height [expr {$width / $height}]]
judge [expr {abs($notch_width - [lindex $target_notch 0]) < 0.005 && abs($notch_height - [lindex $target_notch 1]) < 0.005}] outline \
  [format "notch %.1f%% x %.1f%% from (%.1f %.1f)" [expr {100 * $notch_width}] [expr {100 * $notch_height}] $notch_left $notch_bottom]
judge [expr {abs($width - [lindex $frozen_die 0]) < 1e-3 && abs($height - [lindex $frozen_die 1]) < 1e-3 &&
  abs($notch_left - [lindex $frozen_notch 0]) < 1e-3 && abs($notch_bottom - [lindex $frozen_notch 1]) < 1e-3}] outline \
  "frozen die $frozen_die, notch from $frozen_notch"
judge [expr {[llength $open_layers] == 0}] outline "notch obstructed on every routing layer[expr {[llength $open_layers] ? ", open: $open_layers" : ""}]"

set core_notch_left [expr {$notch_left - $margin_x}]
set core_notch_bottom [expr {$notch_bottom - $margin_y}]
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > $core_notch_left + 1e-3 && [um [$box yMax]] > $core_notch_bottom + 1e-3} {
    incr rows_in_notch
  }
}
judge [expr {$rows_in_notch == 0}] outline "rows reaching into the notch: $rows_in_notch"

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]] - ([um [$core xMax]] - $core_notch_left) * ([um [$core yMax]] - $core_notch_bottom)}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "report utilization     cells %.0f um2 and macros %.0f um2 over the L core of %.0f um2: %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# MACROS
proc macro_by_name {pattern} {
  foreach inst $::macros {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set ch0 [macro_by_name {^u_ch0/u_mem$}]
set ch1 [macro_by_name {^u_ch1/u_mem$}]
judge [expr {$ch0 ne "" && [$ch0 getOrient] eq "R0"}] orientation "CH0 [expr {$ch0 eq "" ? "missing" : [$ch0 getOrient]}] (R0)"
judge [expr {$ch1 ne "" && [$ch1 getOrient] eq "R0"}] orientation "CH1 [expr {$ch1 eq "" ? "missing" : [$ch1 getOrient]}] (R0)"
set bank_orientations {}
set stack_count 0
foreach inst $macros {
  if {[regexp {^g_bank\\\[([0-9]+)\\\]\.u_bank/u_mem$} [$inst getName] -> index]} {
    dict set bank_orientations $index [$inst getOrient]
  }
  if {[regexp {u_stack/u_mem$} [$inst getName]]} {
    incr stack_count
  }
}
set upright [expr {[dict size $bank_orientations] == 8}]
dict for {index orientation} $bank_orientations {
  if {$orientation ni {R0 MY}} {
    set upright 0
  }
}
judge $upright orientation "banks [dict values $bank_orientations] (R0 or MY)"

# No macro may turn: the bit cells' fins must run in the direction of the cells' fins.
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
judge [expr {[llength $turned] == 0}] orientation "turned macros: [expr {[llength $turned] ? $turned : {none}}]"
judge [expr {$stack_count == 2 || $stack_count == 4}] macros "$stack_count window stacks"

foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set inside [expr {$inside && !([um [$box xMax]] > $core_notch_left && [um [$box yMax]] > $core_notch_bottom)}]
  set clear 1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] && \
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      set clear 0
    }
  }
  set rows_clear 1
  set halo [expr {round($macro_halo * $dbu) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo && \
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      set rows_clear 0
    }
  }
  if {!$inside || !$clear || !$rows_clear} {
    judge 0 macros "[$inst getName]: inside the L $inside, clear of other macros $clear, rows kept $macro_halo um away $rows_clear"
  }
}
judge 1 macros "[llength $macros] macros checked for place, overlap and halo"

# PINS
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set sides [list \
  {^llr_} "notch, horizontal inner edge" [list $notch_left $notch_bottom $width $notch_bottom] \
  {^desc_} "notch, vertical inner edge" [list $notch_left $notch_bottom $notch_left $height] \
  {^hd_} "bottom edge" [list 0 0 $width 0] \
  {^(reg_|clk$|rst_n$|scan_|test_mode$)} "left edge" [list 0 0 0 $height]]
set placed_pins {}
foreach {pattern side edge} $sides {
  lassign $edge x1 y1 x2 y2
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern $name]} continue
    lappend placed_pins $name
    incr count
    lassign [pin_box $name] px1 py1 px2 py2
    if {$x1 == $x2} {
      set ok [expr {($px1 <= $x1 + 1e-3 && $px2 >= $x1 - 1e-3) && $py1 >= $y1 && $py2 <= $y2}]
    } else {
      set ok [expr {($py1 <= $y1 + 1e-3 && $py2 >= $y1 - 1e-3) && $px1 >= $x1 && $px2 <= $x2}]
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  judge [expr {$count > 0 && [llength $wrong] == 0}] pins "$count pins matching $pattern on the $side[expr {[llength $wrong] ? ", off it: [lrange $wrong 0 9]" : ""}]"
}
set strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
    lappend strays [$bterm getName]
  }
}
judge [expr {[llength $strays] == 0}] pins "signal pins outside the interface groups: [llength $strays] [lrange $strays 0 9]"

# SCAN
# Every flop is a scan flop except the synchronizer first stages and the asynchronously reset flops of the reset
# synchronizers, which no kit scan flop can replace. A first stage is a synchronizer flop with no other flop of its
# synchronizer in its D cone.
proc local_fanin_has_flop {inst prefix} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      # Buffers that repair put between the stages join no module, so the walk passes through them.
      set inside [string equal -length [string length $prefix] $prefix [$driver getName]]
      set buffer [regexp {^(BUF|HB)} [[$driver getMaster] getName]]
      if {!$inside && !$buffer} continue
      if {[[$driver getMaster] isSequential]} {
        return 1
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}

set first_stages {}
dict for {path module} $::cdec_modules {
  if {$module ne "cdec_sync"} continue
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $path/] $path/ [$inst getName]] && [[$inst getMaster] isSequential] && \
        ![local_fanin_has_flop $inst $path/]} {
      lappend first_stages $inst
    }
  }
}

# Placement buffers the scan enable's net, so an SE pin reaches scan_en through buffers.
proc reaches_port {net port_net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set scan_flops {}
set plain {}
set scan_enable [[$block findBTerm scan_en] getNet]
set unenabled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDF* [$master getName]]} {
    lappend scan_flops $inst
    if {![reaches_port [[$inst findITerm SE] getNet] $scan_enable]} {
      incr unenabled
    }
  } elseif {![string match DFFASR* [$master getName]] && $inst ni $first_stages} {
    lappend plain [$inst getName]
  }
}
set scanned_first_stages {}
foreach inst $first_stages {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scanned_first_stages [$inst getName]
  }
}
judge [expr {[llength $first_stages] > 0 && [llength $scanned_first_stages] == 0}] scan \
  "[llength $first_stages] synchronizer first stages, as scan flops: [llength $scanned_first_stages] [lrange $scanned_first_stages 0 4]"
judge [expr {[llength $scan_flops] > 0 && [llength $plain] == 0}] scan \
  "[llength $scan_flops] scan flops; plain flops besides synchronizer first stages and reset synchronizers: [llength $plain] [lrange $plain 0 4]"
judge [expr {$unenabled == 0}] scan "scan flops with SE off scan_en: $unenabled"

# A chain runs from scan_in[i] through SI and QN to scan_out[i], through the hold buffers that repair puts on its
# links. Until the stitching stage, SI takes the flop's own D and the ports are still tied off in the RTL.
proc next_scan_input {net} {
  set queue [list $net]
  for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return ""
}

set chain_lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set flop [next_scan_input $net]
    if {$flop eq ""} break
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  lappend chain_lengths $length
}
set stitched [expr {[tcl::mathop::+ {*}$chain_lengths] > 0}]
if {$stitched} {
  set clk_lengths [lrange $chain_lengths 0 end-1]
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  judge [expr {[tcl::mathop::+ {*}$chain_lengths] == [llength $scan_flops]}] chains "lengths $chain_lengths cover [llength $scan_flops] scan flops"
  judge [expr {$shortest > 0 && ($longest - $shortest) <= 0.05 * $longest}] chains "clk chains from $shortest to $longest flops (within 5%)"
} else {
  puts "note   chains         not stitched yet: scan_in and scan_out are still tied off"
}
judge [expr {[llength [$block findBTerm "scan_in\[[expr {$target_chains - 1}]\]"]] && [$block findBTerm "scan_in\[$target_chains\]"] eq "NULL"}] chains \
  "$target_chains scan ports each way"

# ROUTING LAYERS
set signal_bottom [lindex $signal_layers 0]
set signal_highest [lindex $signal_layers 1]
judge [expr {$signal_bottom eq "M1" && $signal_highest eq $signal_top}] layers "flow signal layers $signal_layers (M1 to $signal_top)"
judge [expr {[lindex $router_layers 1] eq $signal_top}] layers "router top layer [lindex $router_layers 1] ($signal_top)"
judge [expr {$supply_layers eq [list M8 $supply_top]}] layers "flow supply-only layers $supply_layers (M8 and $supply_top)"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $signal_top] getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $high_pins] == 0}] layers "signal pins above $signal_top: [llength $high_pins]"
foreach layer_name [list M8 $supply_top] {
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          incr straps
        }
      }
    }
  }
  judge [expr {$straps > 0}] layers "$straps supply straps on $layer_name"
}

# VERDICT
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
