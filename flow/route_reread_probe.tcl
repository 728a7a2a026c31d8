source flow/common.tcl
# A probe, not a flow stage: the tree stage's database read back by the router with nothing to route. Every signal
# net without wires is marked special with its guides taken off, as in the tree stage, but for one two-pin net that
# keeps its guides (the router stops on a design without guides). The tree nets, without guides, are read as plain
# routed nets. The router's rounds (two, at -droute_end_iter 1) then only judge their wires; the violations left go
# to REREAD_REPORT. Its routes are not kept. On the tree stage's database its first round found 549 M1 and M2
# spacing markers, where the tree stage had ended with none (runs/2026-12-23-tree-held.rst).
read_db $build/10_route_tree.odb
set block [ord::get_db_block]
set routed 0
set marked 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    incr routed
    continue
  }
  if {![info exists kept] && [llength [$net getGuides]] > 0 && [llength [$net getITerms]] == 2} {
    set kept [$net getName]
    continue
  }
  $net clearGuides
  $net setSpecial
  incr marked
}
puts "route_reread_probe: $routed routed nets read back, $marked nets marked special, $kept kept with its guides"
set_thread_count $::env(CDEC_ROUTE_THREADS)
set_routing_layers -signal [join $router_layers -]
detailed_route -output_drc $::env(REREAD_REPORT) -droute_end_iter 1 -or_seed 42 -verbose 1
