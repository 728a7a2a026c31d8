source flow/common.tcl
source scripts/check_models_arcs.tcl
set reference_file $::env(CHECK_REFERENCE)

# FLAT STA OF THE FINAL DATABASE
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
read_kit $corner
read_db $::env(CHECK_DB)
read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# The resets' max delay ignores the clock latency, which no arc of a model can carry, so the top sets its own.
unset_path_exceptions -setup -from [get_ports {rst_n reg_rst_n}]

set ports [netlist_ports $::env(CHECK_NETLIST)]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs [lmap bit [port_bits $ports input] {if {$bit in $clock_ports} continue; set bit}]
set outputs [port_bits $ports output]
set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports [lindex $outputs 0]] max]]
set arcs [measure_arcs $inputs $outputs $clocks $load]

set stream [open $reference_file w]
puts $stream "load $load"
foreach clock $clocks port $clock_ports {
  puts $stream "clock $clock $port [get_property [get_clocks $clock] period]"
}
foreach arc $arcs {
  puts $stream [format "arc %s %s %s %s %.4f" {*}$arc]
}
close $stream
puts "check_models: [llength $arcs] arcs of the flat database at $corner in $mode"
