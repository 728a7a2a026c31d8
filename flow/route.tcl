source flow/common.tcl
# The database carries the technology and the cell abstracts, and the router needs no timing views; leaving them
# out saves memory, which bounds this stage.
read_db $build/9_global_route.odb

# DETAILED ROUTE
set_thread_count $::env(CDEC_ROUTE_THREADS)
file mkdir $build/reports
set_routing_layers -signal [join $router_layers -]
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

# ANTENNAS
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/10_route.odb
