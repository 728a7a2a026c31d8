source flow/common.tcl
read_kit slow
read_db $build/6_place.odb
read_constraints func
set_flow_dont_use
set block [ord::get_db_block]

# scan_en stays free in this stage, so that the shift paths between scan flops get hold repair too. test_mode stays
# low: free, it would time the reset input through the synchronizer bypass to every flop at the decoder clock.
unset_case_analysis [get_ports scan_en]
# The enable itself is constant in both modes that sign-off times, so its paths to SE and to the clock gates are
# left out here; only the paths between scan flops that it opens are meant.
set_false_path -from [get_ports scan_en]

# CLOCK NETS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The source of a clock net through tree buffers alone: the clock port, or the clock gate that drives it.
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return ""
}

# MACRO CLOCK PINS
# The macros come off the clock before the tree is built and are hung on the register tree afterwards, ahead of
# their registers. Left on, the builder gives them a tree of their own, far ahead of every flop.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_pins [list $iterm [clock_source $net]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the clock"

# CLOCK GATES
# A gate that feeds a whole unit or a register bank drives the root of a tree of its own, often far off. The
# RTL's ICGx1 gave 260 ps of slew there, so gates with more than 16 sinks take the four-times gate.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] <= 17} continue
  $inst swapMaster $gate_master
  incr resized
}
puts "cts: $resized clock gates resized to ICGx4"

# TREE
# Clock wire is estimated on M5, where the tree above the leaves is routed. The builder does not read the grade's
# 80 ps clock transition limit: with its defaults, BUFx16f leaf buffers loaded the branches above them, and 173
# tree pins of the free placement were over 80 ps at SS, up to 211 ps. Leaf buffers of BUFx8 and a buffer every
# 40 um along the branches brought every tree pin under it.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -distance_between_buffers 40
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each macro joins the net of its own clock tree whose arrival comes nearest to a lead of 120 ps at the slow corner
# ahead of the earliest register that drives its inputs. The memory views ask for 50 ps of input hold, and the
# lead, about 70 ps at the fast corner where the buffers are 1.7 times faster, covers it from the clock instead of
# from delay cells. With a lead of 100 ps five macros were 2.2 to 12.5 ps short of their input hold at the fast
# corner on the extracted first routed database. A net later than the target costs twice its lateness, since each picosecond of it comes back
# as hold delay on every macro input, and each micrometre from the net's driver costs 0.5 ps, about the delay of
# a branch on M5 into the macro's buffer.
set macro_lead 120.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_pin {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

set tree_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} continue
  if {[[$driver getMTerm] getName] ne [output_pin $inst]} continue
  set source [expr {[string match ICG* $master] ? [$inst getName] : [clock_source $net]}]
  if {$source eq ""} continue
  set arrival [get_property [get_pins "[$inst getName]/[output_pin $inst]"] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  lassign [$inst getLocation] x y
  dict lappend tree_nets $source [list $net $arrival $x $y]
}

# The register that launches into a macro input, through repair buffers if any.
proc launch_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} return ""
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each macro gets a buffer of its own beside its clock pins, so that the branch to the chosen net loads one buffer
# input and not the macro's pins. The target allows for that buffer. A BUFx8 there reached 89.8 ps of transition
# at the slow corner on the extracted first routed database, over the 80 ps clock limit, so it is a BUFx12.
set macro_buffer_delay 25.0
set dbu [$block getDbUnitsPerMicron]
set macro_clock_pins {}
foreach entry $macro_pins {
  lassign $entry iterm source
  dict lappend macro_clock_pins [[$iterm getInst] getName] [list $iterm $source]
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffered 0
dict for {name entries} $macro_clock_pins {
  set inst [$block findInst $name]
  set source [lindex $entries 0 1]
  set earliest ""
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getMTerm] getName] in {clk rclk wclk}} continue
    set register [launch_register $input]
    if {$register eq ""} continue
    set arrival [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "cts: no register drives $name"
  }
  set target [expr {$earliest - $macro_lead - $macro_buffer_delay}]

  lassign [[lindex $entries 0 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_score 1e18
  foreach candidate [expr {[dict exists $tree_nets $source] ? [dict get $tree_nets $source] : {}}] {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set lateness [expr {$arrival - $target}]
    set score [expr {($lateness > 0 ? 2.0 * $lateness : -$lateness) + 0.5 * $distance}]
    if {$score < $best_score} {
      set best [list $net $arrival $distance]
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "cts: no net of the clock tree from $source for $name"
  }
  lassign $best net arrival distance

  # The buffer stands 3 um off the pin edge, outside the macro and its halo.
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$buffered]
  $buffer setLocation [expr {round($pin_x + 3.0 * $side * $dbu)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set branch [odb::dbNet_create $block macro_clock_$buffered]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach entry $entries {
    [lindex $entry 0] connect $branch
  }
  incr buffered
  puts [format "cts: %s on %s, %.0f ps against a target of %.0f ps, %.0f um away" $name [$net getName] $arrival \
    $target $distance]
}

# LONG CLOCK WIRES
# A macro's branch can run over 150 um to its tree net, and the clock ports and gates drive their roots from afar;
# wires over 40 um get buffers.
estimate_parasitics -placement
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_clock_nets -max_wire_length 40

# The repair picks its buffers from the whole library, down to BUFx3 in the SL flavour: on the release run's
# final database such a buffer drove 22 um of macro 10's branch into the next one at 89.2 ps of transition at SS,
# over the 80 ps clock limit. Every buffer that the repair added takes a BUFx8 at least, the leaf buffers' size.
set wire_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set added 0
set upsized 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]} continue
  incr added
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx([0-9]+)} $master -> drive] || $drive >= 8} continue
  $inst swapMaster $wire_master
  incr upsized
}
puts "cts: repair_clock_nets added $added buffers, $upsized of them upsized to BUFx8"

# LEGALIZE
detailed_placement
check_placement -verbose

# CLOCK REPORT
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clocks clk
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

write_db $build/7_cts_tree.odb
