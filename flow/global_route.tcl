source flow/common.tcl
read_kit slow
read_db $build/8_cts.odb
set ::clock_tree_built 1
read_constraints func
set_flow_dont_use

# LAYERS
# Signals route on M2 to M7 (M1 holds the cells' own wiring), the tree above the leaf buffers on M5 and M6 only.
set_routing_layers -signal [join $router_layers -] -clock [join $::grade_clock_layers -]

# M2 carries most of the cells' pin access, so it keeps more of its tracks in reserve than the layers above. With
# M2 at 0.5 and M3 at 0.3 the first global route of 170,000 cells was still removing overflow after 20 minutes.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment {M3-M7} 0.25

# GLOBAL ROUTE
file mkdir $build/reports
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_antennas

# TIMING ON THE ROUTE ESTIMATE
# Repairs go in by incremental routing, which reroutes only the nets that they touched.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
# The enable itself is constant in both modes that sign-off times, so its paths to SE and to the clock gates are
# left out here; only the paths between scan flops that it opens are meant.
set_false_path -from [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

write_db $build/9_global_route.odb
