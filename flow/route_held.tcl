source flow/common.tcl
# A probe outside the stage chain (make route_held, which writes 10_route_held.odb): every other net routed in detail
# round the tree stage's wires, held as fixed shapes. Routed so, the sixth layout read 71.5 um off M5 and M6 but
# failed sign-off's routing (281 violations) and drc (35 markers in 4 rules), every one between a tree net and
# another net: corner spacing, end-of-line keep-out and end-of-line spacing, which the router does not hold other
# nets to against a special net's shapes (runs/2026-12-23-tree-held.rst). As in the tree stage, the database alone.
read_db $build/10_route_tree.odb
set block [ord::get_db_block]

# THE TREE'S WIRES, HELD
# The tree stage routed the clock nets above the leaf buffers and took their guides off. Read back as plain nets
# without guides, the router keeps their wires but judges them anew: with nothing else to route it finds 549 M1 and
# M2 spacing markers at their pin landings (make route-reread-probe), on wires it had ended the tree stage without,
# and since it cannot route a net without guides, the routing of the rest stalled at 555 violations round them
# (runs/2026-12-22-tree-first.rst). Here each tree net is held for the run as the supply nets are: marked special,
# with a copy of its wire as special boxes, which the router reads as fixed shapes that every other net keeps clear
# of. The net's own wire is detached for the run, so that the router's writer leaves it alone, and the access points
# that the tree stage stored on the pins are cleared, since with them the writer stopped on a segmentation fault in
# dbITerm::setAccessPoint at the end of the run. After the run the copies go, the
# marks come off and each wire is attached again; its wires and vias are counted before and after.
proc route_wire_shapes {net} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "route: a via in the wire of [$net getName] is not a technology via"
        }
        set box [$via getBBox]
        lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc route_hold_tree {block} {
  set held {}
  set shapes 0
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]]} {
      # A tree net that kept its guides (a violation left in the tree stage) is routed again with the rest.
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    set net_shapes [route_wire_shapes $net]
    foreach shape $net_shapes {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $copy {*}[lrange $shape 1 3] NONE
      } else {
        odb::dbSBox_create $copy {*}[lrange $shape 1 5] NONE
      }
    }
    incr shapes [llength $net_shapes]
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held [list $net $copy [llength $net_shapes] $wire]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[llength [$iterm getPrefAccessPoints]]} {
        $iterm clearPrefAccessPoints
        incr cleared
      }
    }
  }
  puts "route: [llength $held] tree nets held as fixed shapes for the run ($shapes wires and vias); $rerouted routed again;\
    access points of the tree stage cleared on $cleared pins"
  return $held
}

proc route_release_tree {held} {
  foreach entry $held {
    lassign $entry net copy count wire
    odb::dbSWire_destroy $copy
    $net clearSpecial
    $wire attach $net
    if {[$net getWire] eq "NULL" || [llength [route_wire_shapes $net]] != $count} {
      error "route: the wire of [$net getName] changed in the run"
    }
  }
  puts "route: [llength $held] tree nets released with their wires as the tree stage left them"
}

# DETAILED ROUTE
set_thread_count $::env(CDEC_ROUTE_THREADS)
file mkdir $build/reports
set_routing_layers -signal [join $router_layers -]
set held [route_hold_tree $block]
detailed_route -output_drc $build/reports/route_held_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
route_release_tree $held

# ANTENNAS
check_antennas -report_file $build/reports/route_held_antenna.rpt

write_db $build/10_route_held.odb
