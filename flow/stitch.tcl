source flow/common.tcl
read_kit slow
read_db $build/7_cts_tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAIN OF EACH SCAN FLOP
# Walk back from the clock pin through clock gates and buffers to the clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set flops {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk reg_clk}} {
    error "stitch: [$inst getName] is clocked from '$port', not from clk or reg_clk"
  }
  dict lappend flops $port $inst
}

# ORDER BY PLACEMENT AND LEAF
# The chains are stitched after the clock tree, so that neighbours on a chain share a leaf net as far as possible:
# a link between two leaves needs hold delay at the fast corner, a link within one leaf hardly any. The scan
# ports sit on the left edge, so every chain is a hairpin that starts and ends there. The leaf clusters of a
# domain are cut by the height of their centres into one band a chain, of about equal flop counts, and each band
# into strips that the chain crosses in turn, left to right and back, a cluster at a time.
set strips_per_band 4

proc split_by_count {clusters parts} {
  set total 0
  foreach cluster $clusters {
    incr total [llength [lindex $cluster 2]]
  }
  set groups {}
  set group {}
  set taken 0
  foreach cluster $clusters {
    lappend group $cluster
    incr taken [llength [lindex $cluster 2]]
    if {[llength $groups] < $parts - 1 && $taken >= $total * ([llength $groups] + 1) / double($parts)} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  return $groups
}

proc chain_orders {insts count} {
  global strips_per_band
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set clusters {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend clusters [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
  }
  set orders {}
  foreach band [split_by_count [lsort -integer -index 1 $clusters] $count] {
    set order {}
    set strip_index 0
    foreach strip [split_by_count [lsort -integer -index 1 $band] $strips_per_band] {
      set strip [lsort -integer -index 0 $strip]
      if {$strip_index % 2} {
        set strip [lreverse $strip]
      }
      foreach cluster $strip {
        set keyed {}
        foreach inst [lindex $cluster 2] {
          lappend keyed [list [lindex [$inst getLocation] 0] $inst]
        }
        set keyed [lsort -integer -index 0 $keyed]
        if {$strip_index % 2} {
          set keyed [lreverse $keyed]
        }
        foreach entry $keyed {
          lappend order [lindex $entry 1]
        }
      }
      incr strip_index
    }
    lappend orders $order
  }
  return $orders
}

# PORTS
# The scan ports may carry a port buffer from global placement. The chain starts on the buffer's output and
# ends on its input, which the tie cell of the RTL held low until now.
proc port_net {name direction} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} continue
    set inst [$iterm getInst]
    if {$direction eq "in" && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      return [list [$inst findITerm A] $inst]
    }
  }
  if {$direction eq "in"} {
    return $net
  }
  return [list "" $bterm]
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_link_[incr ::scan_links]"]
    $qn connect $net
  }
  return $net
}
set scan_links 0
set lengths {}

# STITCH
set chain_file [open $build/7_scan_chains.txt w]
set chains [list clk 16 reg_clk 1]
set chain 0
set removed_ties 0
foreach {domain count} $chains {
  foreach members [chain_orders [dict get $flops $domain] $count] {

    set previous [port_net "scan_in\[$chain\]" in]
    set position 0
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
      puts $chain_file "$chain $domain $position [$inst getName]"
      incr position
    }

    # The tail replaces the tie that held scan_out low.
    lassign [port_net "scan_out\[$chain\]" out] sink holder
    if {$sink eq ""} {
      set old [$holder getNet]
      $holder disconnect
      $holder connect $previous
    } else {
      set old [$sink getNet]
      $sink disconnect
      $sink connect $previous
    }
    if {$old ne "NULL" && $old ne $previous} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $driver
          incr removed_ties
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    puts [format "stitch: chain %2d on %-7s %5d flops" $chain $domain [llength $members]]
    if {$domain eq "clk"} {
      lappend lengths [llength $members]
    }
    incr chain
  }
}
close $chain_file
puts "stitch: $removed_ties tie cells removed from the scan outputs"

# BALANCE
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "stitch: clk chains %d to %d flops (%.2f%% apart)" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
if {$longest - $shortest > 0.05 * $longest} {
  error "stitch: clk chains differ by more than 5%"
}

# SCAN ENABLE TREE
# Placement repair buffered scan_en, which reaches every scan flop and clock gate, as chains of load buffers over
# 60 deep (4 ns in shift). They are removed, and the enable is spread instead by a tree on two grids: a buffer for
# the sinks of each small tile, and one for the tile buffers of each large tile. The port buffer drives the rest.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set enable_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "stitch: scan_en has no port buffer"
}
set root_net [[$port_buffer findITerm Y] getNet]
set chained {}
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend chained [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
}
puts "stitch: [llength $chained] buffers removed from scan_en"

proc tile_buffers {net tile limit cell prefix} {
  global block dbu
  set tiles {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set key [list [expr {int($x / ($tile * $dbu))}] [expr {int($y / ($tile * $dbu))}]]
    dict lappend tiles $key [list $iterm $x $y]
  }

  # A crowded tile is cut into groups of at most the limit, in order of x.
  set count 0
  dict for {key sinks} $tiles {
    set sinks [lsort -integer -index 1 $sinks]
    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $members {
        lassign $sink iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name ${prefix}_$count -net_name ${prefix}_$count
      incr count
    }
  }
  return $count
}

set leaves [tile_buffers $root_net 15.0 32 BUFx6f_ASAP7_75t_L scan_en_leaf]
set branches [tile_buffers $root_net 60.0 24 BUFx12f_ASAP7_75t_L scan_en_branch]
puts "stitch: scan_en tree of $branches branch and $leaves leaf buffers"
detailed_placement
check_placement -verbose

write_db $build/7_stitch.odb
write_verilog $build/7_stitch.v
