source flow/common.tcl
source flow/eco_settings.tcl
# As in the routing stage, the database alone: the router needs no timing views.
read_db $build/10_eco_repair.odb
set block [ord::get_db_block]

# With eco_reroute 0 the repair sessions changed only threshold flavours and checked that every net kept its wires.
if {!$eco_reroute} {
  puts "eco_route: the ECO changed no wire (eco_reroute 0); the database is written as it is"
  write_db $build/10_eco.odb
  exit
}

# GUIDES
# The router takes every net that has guides as a net to route, and on a routed database that gave over two
# million violations in its first round. Only the nets that the ECO left without wires keep their guides.
set cleared 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr cleared
  } else {
    incr kept
  }
}
puts "eco_route: guides cleared on $cleared routed nets, kept on $kept"

# DETAILED ROUTE
set_thread_count $::env(CDEC_ROUTE_THREADS)
file mkdir $build/reports
set_routing_layers -signal [join $router_layers -]
detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

# ANTENNAS
check_antennas -report_file $build/reports/eco_antenna.rpt

write_db $build/10_eco.odb
