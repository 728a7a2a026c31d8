set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database $::env(CHECK_DB)
set allowed_layers [expr {[info exists ::env(CHECK_CLOCK_LAYERS)] ? $::env(CHECK_CLOCK_LAYERS) : {M5 M6}}]
set clock_ports {clk reg_clk}

# A via to a pin is every via of the net, and every wire segment on a layer below the allowed ones that lies
# wholly within pin_reach of a pin of the same net (a cell pin or the block pin). Such segments are the landing
# jogs that the router adds between a via stack and a pin access point; they are reported but not counted.
set pin_reach 0.5

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($pin_reach * $dbu)}]
set lowest_allowed [tcl::mathfunc::min {*}[lmap name $allowed_layers {[$tech findLayer $name] getRoutingLevel}]]

# CLOCK TREE
# The tree is followed from each clock port through buffers, inverters and clock gates. A net is above the leaf
# buffers when every load on it is another such cell; the port's own net is the root and always counts.
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

set nonleaf_nets {}
set leaf_nets 0
set seen {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "check_clock_layers FAIL: no net on the clock port $port"
    exit 1
  }
  set queue [list [$bterm getNet] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net root]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set loads {}
    set all_tree 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        lappend loads $inst
      } else {
        set all_tree 0
      }
    }
    if {$root || $all_tree} {
      lappend nonleaf_nets $net
    } else {
      incr leaf_nets
    }
    foreach inst $loads {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet] 0
        }
      }
    }
  }
}

# WIRE BY LAYER
proc near_pin {box pins} {
  global reach
  foreach pin $pins {
    lassign $pin x1 y1 x2 y2
    if {[$box xMin] >= $x1 - $reach && [$box xMax] <= $x2 + $reach && [$box yMin] >= $y1 - $reach && \
        [$box yMax] <= $y2 + $reach} {
      return 1
    }
  }
  return 0
}

set by_layer {}
set counted 0.0
set landing 0.0
set unrouted {}
set offenders {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $nonleaf_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set net_counted 0.0
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set name [$layer getName]
      set length [expr {double(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / $dbu}]
      dict set by_layer $name [expr {[dict exists $by_layer $name] ? [dict get $by_layer $name] + $length : $length}]
      if {$name in $allowed_layers} continue
      if {[$layer getRoutingLevel] < $lowest_allowed && [near_pin $shape $pins]} {
        set landing [expr {$landing + $length}]
      } else {
        set counted [expr {$counted + $length}]
        set net_counted [expr {$net_counted + $length}]
      }
    }
  }
  if {$net_counted > 0} {
    lappend offenders [list $net_counted [$net getName]]
  }
}

# REPORT
puts "check_clock_layers: [llength $nonleaf_nets] nets above the leaf buffers, $leaf_nets leaf nets, allowed layers $allowed_layers"
foreach layer [lsort -dictionary [dict keys $by_layer]] {
  puts [format "check_clock_layers: %-4s %10.1f um" $layer [dict get $by_layer $layer]]
}
puts [format "check_clock_layers: %.1f um on other layers, %.1f um of landing jogs within %.1f um of a pin" \
  $counted $landing $pin_reach]
foreach offender [lrange [lsort -real -decreasing -index 0 $offenders] 0 9] {
  puts [format "  %8.1f um  %s" {*}$offender]
}

# VERDICT
if {[llength $unrouted]} {
  puts "check_clock_layers FAIL: [llength $unrouted] clock nets without routing, for example [lrange $unrouted 0 4]"
  exit 1
}
if {[dict size $by_layer] == 0} {
  puts "check_clock_layers FAIL: no clock wire found in $database"
  exit 1
}
if {$counted > 0} {
  puts [format "check_clock_layers FAIL: %.1f um of non-leaf clock wire off %s in %d nets" $counted $allowed_layers \
    [llength $offenders]]
  exit 1
}
puts "check_clock_layers PASS: every non-leaf clock wire on $allowed_layers"
