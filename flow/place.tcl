source flow/common.tcl
read_kit slow
read_db $build/5_global_place.odb
read_constraints func
set_flow_dont_use

# The test controls are left free here, so that repair builds a tree for scan_en, which reaches every scan flop;
# with its case analysis in place the resizer treats the net as a constant and leaves it unbuffered.
unset_case_analysis [get_ports {scan_en test_mode}]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
# Function at the slow corner, with the test controls held low again.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance
puts "place: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

write_db $build/6_place.odb
