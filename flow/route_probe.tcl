source flow/common.tcl
# A probe of the router's memory, not a flow stage: the first round of detailed routing on the global-route
# database, run under jemalloc's heap profiler by make route-heap-profile and stopped after a set time. Its routes
# are not kept.
read_db $build/9_global_route.odb
set_thread_count $::env(ROUTE_PROBE_THREADS)
set_routing_layers -signal [join $router_layers -]
detailed_route -droute_end_iter 1 -or_seed 42 -verbose 1
