source flow/common.tcl
set corner $::env(CDEC_CORNER)
read_kit $corner
read_db $build/[dict get {slow 7_stitch fast 8_cts_slow} $corner].odb
set ::clock_tree_built 1
read_constraints func
set_flow_dont_use

# scan_en stays free, so that the shift paths between scan flops get hold repair too. test_mode stays low: free, it
# would time the reset input through the synchronizer bypass to every flop at the decoder clock.
unset_case_analysis [get_ports scan_en]
# The enable itself is constant in both modes that sign-off times, so its paths to SE and to the clock gates are
# left out here; only the paths between scan flops that it opens are meant.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# SLOW CORNER: SETUP, THEN HOLD
# Each corner runs in a session of its own, since the grade's derates differ by corner and OpenSTA applies a
# derate to every corner that a session holds.
if {$corner eq "slow"} {
  # The margin covers the growth of wire load from the estimates to the routed design. It is the global-route
  # stage's 40% (see there): at 20% here that stage still found 3,899 pins over its limit on the clean build of
  # 2026-12-21 and took 65 minutes to repair them by incremental routing, which redoes the routes of each change.
  repair_design -slew_margin 40 -cap_margin 10
  repair_timing -setup -repair_tns 100 -max_passes 20
  repair_timing -hold -hold_margin 10
} else {
  repair_timing -hold -hold_margin 10
}
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
puts "repair $corner: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

write_db $build/[dict get {slow 8_cts_slow fast 8_cts} $corner].odb
