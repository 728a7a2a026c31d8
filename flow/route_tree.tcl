source flow/common.tcl
# As in the routing stage, the database alone.
read_db $build/9_global_route.odb

# TREE NETS FIRST
# Detailed routing of the clock nets above the leaf buffers, alone and before every other net, with M2 to M4 closed
# except close round their pins. Routed together with the rest, these nets left 147.6 um of wire off M5 and M6 on
# the fifth layout, and routed alone with the global route's guides still 209.8 um: the router leaves its M5 and M6
# guides for M4 to reach a pin under an M6 strap pair with two vias fewer (20.2 um of M4 to unit 1's clock gate,
# outside the net's M4 guides), so neither congestion nor the guides are the cause. Here M2 to M4 are blocked for
# the run outside a window round each pin of these nets, so each pin climbs to M5 within its window and the net
# runs on M5 and M6 only. The blockages and the marks are taken off afterwards, and the routed tree nets lose their
# guides. This is a probe outside the stage chain: on its database the tree had 71.5 um off M5 and M6 (make
# check-clock-layers). Read back as plain nets without guides, the router judged these wires anew and the routing
# of the rest stalled at 555 M1 and M2 spacing violations at their pin landings (runs/2026-12-22-tree-first.rst);
# held as fixed shapes (flow/route_held.tcl), the rest was routed without a violation in the router's view, but
# sign-off's routing and drc checks failed between tree nets and other nets (runs/2026-12-23-tree-held.rst). So the
# routing stage reads the global route.

# The window reaches 0.45 um beyond the pin's box on each side: within the 0.5 um that the clock layers check
# allows a landing jog, and wide enough that an M5 track clear of an M5 strap pair (0.312 um) lies in it.
set tree_pin_window 0.45

proc tree_route_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

# The clock ports' own nets and every clock net whose loads are all buffers, inverters or clock gates.
proc tree_route_nets {block} {
  set nets {}
  foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "route: no net on the clock port $port"
    }
    dict set nets [$bterm getNet] 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set above_leaves 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![tree_route_cell [$iterm getInst]]} {
        set above_leaves 0
        break
      }
    }
    if {$above_leaves} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

# Rectangles that cover the die less the union of the windows: a sweep over the windows' edges across the die,
# with bands of the same gaps merged upward.
proc tree_route_blockages {die windows} {
  lassign $die dx1 dy1 dx2 dy2
  set edges [list $dy1 $dy2]
  foreach w $windows {
    lappend edges [lindex $w 1] [lindex $w 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  set sorted [lsort -integer -index 1 $windows]
  set next_window 0
  set active {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set lo [lindex $edges $i]
    set hi [lindex $edges [expr {$i + 1}]]
    while {$next_window < [llength $sorted] && [lindex $sorted $next_window 1] <= $lo} {
      lappend active [lindex $sorted $next_window]
      incr next_window
    }
    set active [lmap w $active {expr {[lindex $w 3] >= $hi ? $w : [continue]}}]
    set spans [lmap w $active {list [lindex $w 0] [lindex $w 2]}]
    set gaps {}
    set x $dx1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend gaps "$x $x1"
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $dx2} {
      lappend gaps "$x $dx2"
    }
    set next {}
    foreach gap $gaps {
      dict set next $gap [expr {[dict exists $open $gap] ? [dict get $open $gap] : $lo}]
    }
    dict for {gap start} $open {
      if {![dict exists $next $gap]} {
        lassign $gap x1 x2
        lappend rects [list $x1 $start $x2 $lo]
      }
    }
    set open $next
  }
  dict for {gap start} $open {
    lassign $gap x1 x2
    lappend rects [list $x1 $start $x2 $dy2]
  }
  return $rects
}

proc route_tree_nets {drc_report} {
  global tree_pin_window
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($tree_pin_window * $dbu)}]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  set tree [tree_route_nets $block]
  set windows {}
  foreach net $tree {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      lappend windows [list [expr {max([$die xMin], [$box xMin] - $reach)}] \
        [expr {max([$die yMin], [$box yMin] - $reach)}] [expr {min([$die xMax], [$box xMax] + $reach)}] \
        [expr {min([$die yMax], [$box yMax] + $reach)}]]
    }
  }
  set rects [tree_route_blockages $die_box $windows]
  set blockages {}
  foreach name {M2 M3 M4} {
    set layer [$tech findLayer $name]
    foreach rect $rects {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
  # Nor do these nets use M7, which is closed over the whole die for the run (the router takes its layer range
  # from every net's guides, so the range itself stays M2 to M7).
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer M7] {*}$die_box]
  puts "route: [llength $tree] tree nets, [llength $windows] pin windows, [llength $rects] blockages on each of M2 to M4, M7 closed"

  set in_tree {}
  foreach net $tree {
    dict set in_tree $net 1
  }
  # Every other signal net is marked special for the run, and its guides are kept aside (the router reads the guides
  # of special nets too) and put back in their order after it.
  set marked {}
  set kept_guides {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $in_tree $net]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend marked $net
    lappend kept_guides $guides
  }

  detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1

  set restored 0
  foreach net $marked guides $kept_guides {
    $net clearSpecial
    # A new guide goes to the head of the net's list.
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
      incr restored
    }
  }
  puts "route: $restored guides of the other nets put back"
  foreach obstruction $blockages {
    odb::dbObstruction_destroy $obstruction
  }
  # A tree net with a violation left at the end of the run keeps its guides, so that the routing of the rest takes
  # it up again without the blockages.
  set violations 0
  set involved {}
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        dict set involved [regsub {^net:} $source {}] 1
      }
    }
  }
  close $report
  set routed 0
  set again {}
  set unrouted {}
  foreach net $tree {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } elseif {[dict exists $involved [$net getName]]} {
      lappend again [$net getName]
    } else {
      $net clearGuides
      incr routed
    }
  }
  puts "route: $violations violations left on the tree nets' run; [llength $again] tree nets keep their guides: [join [lrange $again 0 19] { }]"
  if {[llength $unrouted]} {
    error "route: tree nets left without wires: [join [lrange $unrouted 0 9] { }]"
  }
  puts "route: $routed tree nets routed first and kept; [llength $marked] signal nets marked special for that run"
}

set_thread_count $::env(CDEC_ROUTE_THREADS)
file mkdir $build/reports
set_routing_layers -signal [join $router_layers -]
route_tree_nets $build/reports/route_tree_drc.rpt
write_db $build/10_route_tree.odb
