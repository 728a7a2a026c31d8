source scripts/check_models_arcs.tcl
set reference_file $::env(CHECK_REFERENCE)

# A model arc must come within 5 ps of flat STA. The models are fitted to flat STA at the SDC's port load, so the
# arcs should agree to rounding, and 5 ps stays under the 8 ps of hold uncertainty that the top adds to them.
set tolerance_ps 5.0

# THE MODELS IN A WRAPPER
# One model serves max analysis, with the late clock-to-output, and the other min analysis, with the early one.
read_liberty -max $::env(CHECK_MODEL_MAX)
read_liberty -min $::env(CHECK_MODEL_MIN)

set ports [netlist_ports $::env(CHECK_NETLIST)]
set wrapper_file $::env(CHECK_WRAPPER)
set stream [open $wrapper_file w]
puts $stream "module cdec_model_check ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
  lassign $port direction name msb lsb
  puts $stream [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $stream "  cdec u_cdec ([join [lmap port $ports {format {.%s(%s)} [lindex $port 1] [lindex $port 1]}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper_file
link_design cdec_model_check

set expected {}
set clocks {}
set clock_ports {}
set stream [open $reference_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^load (\S+)$} $line -> load]} continue
  if {[regexp {^clock (\S+) (\S+) (\S+)$} $line -> clock port period]} {
    create_clock -name $clock -period $period [get_ports $port]
    lappend clocks $clock
    lappend clock_ports $port
  } elseif {[regexp {^arc (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port clock check rf value]} {
    dict set expected [list $port $clock $check $rf] $value
  } else {
    error "check_models: unread line in $reference_file: $line"
  }
}
close $stream
if {![info exists load] || ![llength $clocks] || ![dict size $expected]} {
  error "check_models: no load, clocks or arcs in $reference_file"
}

# The arcs hold the block's clock tree already, and with ideal clocks OpenSTA would take the tree out again.
set_propagated_clock [all_clocks]

set inputs [lmap bit [port_bits $ports input] {if {$bit in $clock_ports} continue; set bit}]
set outputs [port_bits $ports output]
set measured {}
foreach arc [measure_arcs $inputs $outputs $clocks $load] {
  dict set measured [lrange $arc 0 3] [lindex $arc 4]
}

# COMPARE
set failures {}
set worst 0.0
set worst_arc ""
set compared 0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
  if {![dict exists $measured $key]} {
    lappend failures [list inf "$key: in flat STA, not in the model"]
    continue
  }
  if {![dict exists $expected $key]} {
    lappend failures [list inf "$key: in the model, not in flat STA"]
    continue
  }
  incr compared
  set flat [dict get $expected $key]
  set from_model [dict get $measured $key]
  set difference [expr {abs($from_model - $flat)}]
  if {$difference > $worst} {
    set worst $difference
    set worst_arc $key
  }
  if {$difference > $tolerance_ps} {
    lappend failures [list $difference [format "%s: model %.2f ps, flat %.2f ps" $key $from_model $flat]]
  }
}
set label [regsub {_max$} [file rootname [file tail $::env(CHECK_MODEL_MAX)]] ""]
foreach failure [lrange [lsort -real -decreasing -index 0 $failures] 0 19] {
  puts "check_models: $label [lindex $failure 1]"
}
puts [format "check_models: %s %d arcs in flat STA, %d in the models, %d compared, %d over %.0f ps,\
  largest difference %.3f ps (%s)" $label [dict size $expected] [dict size $measured] $compared [llength $failures] \
  $tolerance_ps $worst $worst_arc]
if {[llength $failures]} {
  puts "check_models FAIL: $label"
  exit 1
}
puts "check_models PASS: $label"
