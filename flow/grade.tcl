# CORNER
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set grade_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::cdec_corner]} {
  set grade_corner $::cdec_corner
} elseif {[info exists ::env(CDEC_CORNER)]} {
  set grade_corner $::env(CDEC_CORNER)
} else {
  set grade_corner slow
}
if {$grade_corner ni {slow typical fast}} {
  error "grade: unknown corner '$grade_corner', expected slow, typical or fast"
}

# Every figure below is in ps and fF. A session that read the macro views before the cells runs in ns, so stop there.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
  error "grade: the session's units are not ps and fF; read the cell Liberty before the macro views"
}

# OCV, EVERY CORNER
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# AGING AND FAST-CORNER TERMS
if {$grade_corner eq "slow"} {
  set_timing_derate -late -cell_delay 1.12
}
if {$grade_corner eq "fast"} {
  set_timing_derate -early -cell_delay -data 0.91
}

# MEMORIES
# The macros have a typical view only, so they carry 10% each way, with the grade's terms on top: aging late at the
# slow corner (1.10 + 0.07) and the fast corner's early data term (0.90 - 0.04) on their arcs, which start data
# paths. A derate set on a library cell takes precedence over the design-wide one, so both terms are set here too.
set grade_memories [get_lib_cells -quiet -filter "is_memory==1" */*]
if {[llength $grade_memories]} {
  set_timing_derate -early -cell_delay -clock 0.90 $grade_memories
  set_timing_derate -early -cell_delay -data [expr {$grade_corner eq "fast" ? 0.86 : 0.90}] $grade_memories
  set_timing_derate -late -cell_delay [expr {$grade_corner eq "slow" ? 1.17 : 1.10}] $grade_memories
}

# TRANSITION LIMITS
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# CLOCK ROUTING
# Read by the clock tree stage: the tree above the leaf buffers is routed on these layers only.
set ::grade_clock_layers {M5 M6}
