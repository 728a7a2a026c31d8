set netlist $::env(CHECK_NETLIST)
set gate_cells ICG*
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# NETLIST
# Only the cells' LEF views are read, since the report needs connectivity alone.
suppress_message ORD 2011
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_verilog $netlist
link_design cdec
set block [ord::get_db_block]

# CLOCK PATH OF A FLOP
# Back from the clock pin through buffers and inverters. A clock gate on the way is noted and passed through to
# its own clock pin, until a port is reached.
proc clock_path {iterm} {
  global gate_cells
  set net [$iterm getNet]
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match $gate_cells $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "" $gates]
    }
  }
  return [list "" $gates]
}

# Units are the instances at the top of the hierarchy, the first part of a flat name.
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] /]
  if {[llength $parts] == 1} {
    return "(top)"
  }
  return [lindex $parts 0]
}

# COUNT
set flops {}
set gated {}
set unit_gates {}
set gate_count 0
set untraced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set unit [unit_of [$inst getName]]
  if {[string match $gate_cells [$master getName]]} {
    incr gate_count
    dict incr unit_gates $unit
    continue
  }
  dict incr flops $unit
  lassign [clock_path [$inst findITerm CLK]] port gates
  if {$port ni {clk reg_clk}} {
    if {$untraced < 5} {
      puts "gating_report: clock of [$inst getName] not traced to clk or reg_clk"
    }
    incr untraced
  }
  if {[llength $gates]} {
    dict incr gated $unit
  }
}

# TABLE
# A reStructuredText simple table, so that it can go into a run record as it is.
set rule [format "%-24s  %6s  %10s  %7s  %5s" [string repeat = 24] [string repeat = 6] [string repeat = 10] \
  [string repeat = 7] [string repeat = 5]]
puts "gating_report: clock-gated flops by unit in $netlist"
puts ""
puts $rule
puts [format "%-24s  %6s  %10s  %7s  %5s" unit flops "behind ICG" share ICGs]
puts $rule
set total_flops 0
set total_gated 0
foreach unit [lsort -dictionary [dict keys $flops]] {
  set count [dict get $flops $unit]
  set behind [expr {[dict exists $gated $unit] ? [dict get $gated $unit] : 0}]
  set gates [expr {[dict exists $unit_gates $unit] ? [dict get $unit_gates $unit] : 0}]
  puts [format "%-24s  %6d  %10d  %6.1f%%  %5d" $unit $count $behind [expr {100.0 * $behind / $count}] $gates]
  incr total_flops $count
  incr total_gated $behind
}
if {$total_flops > 0} {
  puts [format "%-24s  %6d  %10d  %6.1f%%  %5d" total $total_flops $total_gated \
    [expr {100.0 * $total_gated / $total_flops}] $gate_count]
}
puts $rule
puts ""

# VERDICT
if {$total_flops == 0} {
  puts "gating_report FAIL: no flops in $netlist"
  exit 1
}
if {$gate_count == 0 || $total_gated == 0} {
  puts "gating_report FAIL: no clock gate ($gate_cells) in $netlist"
  exit 1
}
if {$untraced > 0} {
  puts "gating_report FAIL: $untraced flops with a clock from neither clk nor reg_clk"
  exit 1
}
puts "gating_report PASS"
