# The fan-in of the D pin of every update_insert flip-flop of the check lanes, back to the registers and ports
# that start it, written cell by cell for scripts/check_update_insert.py.
source flow/common.tcl
read_kit slow
read_db $::env(CHECK_DB)
set stream [open $::env(CHECK_DUMP) w]
set flops [get_cells -hierarchical *u_check/update_insert*]
if {![llength $flops]} {
  puts "update_insert_cones FAIL: no update_insert flip-flop in $::env(CHECK_DB)"
  exit 1
}
foreach flop $flops {
  set d [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  if {![llength $d]} {
    puts "update_insert_cones FAIL: [get_full_name $flop] has no D pin"
    exit 1
  }
  puts $stream "flop [get_full_name $flop] [get_full_name [get_nets -of_objects $d]]"
  foreach cell [get_fanin -to $d -only_cells -trace_arcs all] {
    # The block itself stands for its input ports.
    if {[get_full_name $cell] eq ""} continue
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      lappend pins "[get_property $pin lib_pin_name]=[get_full_name $net]"
    }
    puts $stream "cell [get_full_name $cell] [get_property $cell ref_name] [join $pins { }]"
  }
}
# A port's net carries the port's name.
foreach port [get_ports *] {
  puts $stream "port [get_full_name $port]"
}
close $stream
puts "update_insert_cones: [llength $flops] flip-flops written to $::env(CHECK_DUMP)"
