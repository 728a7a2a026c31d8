source flow/common.tcl
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set clock_limit [expr {[info exists ::env(CHECK_CLOCK_SLEW)] ? $::env(CHECK_CLOCK_SLEW) : 80}]
set data_limit [expr {[info exists ::env(CHECK_DATA_SLEW)] ? $::env(CHECK_DATA_SLEW) : 160}]

read_kit $corner
read_db $database
read_constraints func
set_propagated_clock [all_clocks]
read_spef $spef

# A net that the SPEF misses would be timed without wire load, so every driver with a load must be annotated.
# Drivers without a load (the tree's dummy loads, unread inputs) and tie cells, which abut their loads, have no
# wire to extract.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated 0
set unloaded 0
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $annotation] 1]
foreach name [split [string trim $listing] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set tie 0
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set driver [get_pins $name]
    set net [get_nets -quiet -of_objects $driver]
    set tie [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]
  } else {
    error "check_transitions: unannotated driver $name not found"
  }
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction==input"]}]
  if {[llength $loads] == 0 || $tie} {
    incr unloaded
  } else {
    incr unannotated
    puts "check_transitions: no parasitics for $name"
  }
}
puts "check_transitions: $unloaded drivers without a load or tie cells left unannotated"

# NET KINDS
# A net is a clock net when any of its pins is in a clock network; all its pins are then held to the clock limit.
# is_clock marks only the register and gate clock pins, so the nets between tree buffers are found by the clocks
# that reach their pins.
set clock_nets 0
set data_nets 0
set checked 0
set pins_by_kind [dict create clock 0 data 0]
set worst [dict create clock {0 none} data {0 none}]
set violations [dict create clock 0 data 0]
set examples {}

proc judge_pin {pin kind limit} {
  global checked pins_by_kind worst violations examples
  if {$pin eq "NULL"} return
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} return
  incr checked
  dict incr pins_by_kind $kind
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$slew > $limit} {
    dict incr violations $kind
    lappend examples [list $slew $kind $name]
  }
}

foreach net [get_nets -hierarchical *] {
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  set kind data
  foreach pin $pins {
    if {$pin ne "NULL" && ([get_property $pin is_clock] || [llength [get_property $pin clocks]])} {
      set kind clock
      break
    }
  }
  if {$kind eq "clock"} {
    incr clock_nets
  } else {
    incr data_nets
  }
  set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
  foreach object [concat $pins $ports] {
    judge_pin $object $kind $limit
  }
}

# REPORT
puts "check_transitions: $corner corner, parasitics from $spef"
puts "check_transitions: $clock_nets clock nets, $data_nets data nets, $checked pins and ports with a slew"
foreach kind {clock data} {
  lassign [dict get $worst $kind] slew name
  set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
  puts [format "check_transitions: %-5s %d pins, worst %.1f ps at %s, limit %s ps, %d over" $kind \
    [dict get $pins_by_kind $kind] $slew $name $limit [dict get $violations $kind]]
}
foreach example [lrange [lsort -real -decreasing -index 0 $examples] 0 9] {
  lassign $example slew kind name
  puts [format "  %-5s %8.1f ps  %s" $kind $slew $name]
}

# VERDICT
if {$unannotated > 0 || $partial > 0} {
  puts "check_transitions FAIL: $unannotated drivers without parasitics and $partial partly without in $spef"
  exit 1
}
if {$clock_nets == 0 || $checked == 0} {
  puts "check_transitions FAIL: no clock network or no slews found in $database"
  exit 1
}
set total [expr {[dict get $violations clock] + [dict get $violations data]}]
if {$total} {
  puts "check_transitions FAIL: $total transition violations at the $corner corner"
  exit 1
}
puts "check_transitions PASS: no transition violations at the $corner corner"
