# A diagnostic beside the clock layers check, not a check: it lists every segment of tree wire below M5 that the
# check counts (not wholly within 0.5 um of one pin of its net) and says whose pin windows of the tree routing stage
# (flow/route_tree.tcl, 0.45 um round each pin of a tree net) it runs through: only its own net's (own), or another
# tree net's too (other); and whether it reaches the windows of two or more pins of its own net (a link between
# pins of the net that lie close together) or of one at most. It reads CHECK_DB and writes the list to TRACE_OUT
# and the tree nets' names to TRACE_OUT.nets.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_db $::env(CHECK_DB)

# The tree nets as the tree routing stage finds them.
set source [open flow/route_tree.tcl]
set text [read $source]
close $source
set procs {}
set body ""
foreach line [split $text "\n"] {
  if {$body eq "" && ![regexp {^proc tree_route_(cell|nets) } $line]} continue
  append body $line "\n"
  if {[info complete $body]} {
    lappend procs $body
    set body ""
  }
}
if {[llength $procs] != 2 || ![regexp {set tree_pin_window ([0-9.]+)} $text -> window_um]} {
  puts "clock_layers_trace FAIL: the tree procedures or the window were not found in flow/route_tree.tcl"
  exit 1
}
foreach body $procs {
  eval $body
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $dbu)}]
set window [expr {round($window_um * $dbu)}]
set tree [tree_route_nets $block]
# The tree nets' names, one a line, for scripts/route_drc_split.py.
set names [open $::env(TRACE_OUT).nets w]
foreach net $tree {
  puts $names [$net getName]
}
close $names
set pins {}
foreach net $tree {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}

set out [open $::env(TRACE_OUT) w]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set kinds {own 0 other 0 link 0 single 0}
set lengths {own 0.0 other 0.0 link 0.0 single 0.0}
foreach net $tree {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "clock_layers_trace FAIL: [$net getName] has no wire"
    exit 1
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= 5} continue
      set landing 0
      set own 0
      set others {}
      foreach pin $pins {
        lassign $pin pin_net x1 y1 x2 y2 name
        if {$pin_net eq $net && [$shape xMin] >= $x1 - $reach && [$shape xMax] <= $x2 + $reach && \
            [$shape yMin] >= $y1 - $reach && [$shape yMax] <= $y2 + $reach} {
          set landing 1
          break
        }
        if {[$shape xMax] > $x1 - $window && [$shape xMin] < $x2 + $window && [$shape yMax] > $y1 - $window && \
            [$shape yMin] < $y2 + $window} {
          if {$pin_net eq $net} {
            incr own
          } else {
            lappend others $name
          }
        }
      }
      if {$landing} continue
      set length [expr {double(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / $dbu}]
      set kind [expr {[llength $others] ? "other" : "own"}]
      set span [expr {$own >= 2 ? "link" : "single"}]
      foreach key [list $kind $span] {
        dict incr kinds $key
        dict set lengths $key [expr {[dict get $lengths $key] + $length}]
      }
      puts $out [format "%-5s %s %5.2f um  %s  (%.3f %.3f)-(%.3f %.3f)  own pins %d  other pins %s" $kind \
        [[$shape getTechLayer] getName] $length [$net getName] [expr {[$shape xMin] / double($dbu)}] \
        [expr {[$shape yMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}] \
        [expr {[$shape yMax] / double($dbu)}] $own [join $others { }]]
    }
  }
}
close $out
puts [format "clock_layers_trace: %d segments (%.1f um) within their own net's pin windows only, %d (%.1f um) through\
  another tree net's" [dict get $kinds own] [dict get $lengths own] [dict get $kinds other] [dict get $lengths other]]
puts [format "clock_layers_trace: %d segments (%.1f um) reach the windows of two or more pins of their net, %d (%.1f um)\
  of one at most" [dict get $kinds link] [dict get $lengths link] [dict get $kinds single] [dict get $lengths single]]
