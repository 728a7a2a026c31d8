source flow/common.tcl
# Detailed routing of every net on the tree stage's database, with the tree nets' wires read back as plain routed
# nets that keep guides over their own wires. Read back without guides, the router keeps those wires but cannot take
# them up, so the markers that it finds at their pin landings stay (the routing of the rest stalled at 555 of them,
# runs/2026-12-22-tree-first.rst); held as fixed shapes, the rest keeps only the spacing that the router applies
# against special shapes, and sign-off's routing and drc checks failed between tree nets and other nets
# (runs/2026-12-23-tree-held.rst). Here each tree net gets guides on the gcells and layers that its wire already
# uses, and on M2 to M4 in the gcells round each of its pins, so that the router checks it in full and takes up
# only what it must, within those guides. With CDEC_GUIDED_PROBE=1 every other net is marked special without its
# guides, as in the tree stage, so that a short run shows what the router does with the tree nets alone; that
# database is a probe and is not carried on. So probed, the router found the same 549 markers at the landings in
# two rounds and kept every tree wire as it was read, guides or not (runs/2026-12-23-tree-guided.rst), so the
# routing stage does not use this script.
read_db $build/10_route_tree.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set probe [expr {[info exists ::env(CDEC_GUIDED_PROBE)] && $::env(CDEC_GUIDED_PROBE) eq "1"}]
set tree_pin_window 0.45

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set grid_x [lsort -integer -unique $grid_x]
set grid_y [lsort -integer -unique $grid_y]

# The gcell edges below and above a coordinate.
proc guided_floor {edges value} {
  set i [lsearch -sorted -integer -bisect $edges $value]
  return [lindex $edges [expr {max(0, $i)}]]
}
proc guided_ceil {edges value} {
  set i [lsearch -sorted -integer -bisect $edges [expr {$value - 1}]]
  return [lindex $edges [expr {min([llength $edges] - 1, $i + 1)}]]
}

proc guided_box {x1 y1 x2 y2} {
  global grid_x grid_y
  return [list [guided_floor $grid_x $x1] [guided_floor $grid_y $y1] [guided_ceil $grid_x $x2] [guided_ceil $grid_y $y2]]
}

proc guided_add {guides_name level via_level box} {
  upvar $guides_name guides
  # Nothing below M2 is routed: a guide for an M1 shape goes on M2.
  set level [expr {max(2, $level)}]
  set via_level [expr {max($level, $via_level)}]
  dict set guides [list $level $via_level {*}$box] 1
}

proc guided_net_guides {net} {
  global tech block tree_pin_window
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($tree_pin_window * $dbu)}]
  set guides {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [guided_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "route: a via in the wire of [$net getName] is not a technology via"
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        guided_add guides $bottom $top $box
        guided_add guides $top $top $box
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        guided_add guides $level $level $box
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach pin $pins {
    set box [guided_box [expr {[$pin xMin] - $reach}] [expr {[$pin yMin] - $reach}] \
      [expr {[$pin xMax] + $reach}] [expr {[$pin yMax] + $reach}]]
    for {set level 2} {$level <= 4} {incr level} {
      guided_add guides $level [expr {$level + 1}] $box
    }
    guided_add guides 5 5 $box
  }
  return [dict keys $guides]
}

set tree {}
set kept 0
set guide_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getGuides]]} {
    # A tree net that kept its guides (a violation left in the tree stage) is routed again with the rest.
    odb::dbWire_destroy [$net getWire]
    incr kept
    continue
  }
  foreach guide [guided_net_guides $net] {
    lassign $guide level via_level x1 y1 x2 y2
    odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $via_level] \
      [odb::new_Rect $x1 $y1 $x2 $y2] 0
    incr guide_count
  }
  lappend tree $net
}
# The tree stage stored access points on its pins; with them the router's writer stopped on a segmentation fault in
# dbITerm::setAccessPoint (runs/2026-12-23-tree-held.rst). The router finds them again.
set cleared 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[llength [$iterm getPrefAccessPoints]]} {
      $iterm clearPrefAccessPoints
      incr cleared
    }
  }
}
puts "route: [llength $tree] tree nets read back with $guide_count guides over their wires and pins; $kept routed\
  again from their global guides; access points cleared on $cleared pins"

set marked 0
if {$probe} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    $net clearGuides
    $net setSpecial
    incr marked
  }
  puts "route: probe, $marked other signal nets marked special without guides"
}

set_thread_count $::env(CDEC_ROUTE_THREADS)
file mkdir $build/reports
set_routing_layers -signal [join $router_layers -]
if {$probe} {
  detailed_route -output_drc $build/reports/route_guided_probe_drc.rpt -droute_end_iter $::env(CDEC_GUIDED_ITER) \
    -or_seed 42 -verbose 1
  write_db $build/10_route_guided_probe.odb
} else {
  detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  check_antennas -report_file $build/reports/antenna.rpt
  write_db $build/10_route.odb
}
