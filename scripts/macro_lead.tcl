# Each macro's clock lead over the registers that launch its worst input hold paths, at one corner in func. A
# negative lead is a macro clocked after such a register, whose input hold then comes from data delay alone.
source flow/common.tcl
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  error "macro_lead: CHECK_CORNER must be slow or fast, not '$corner'"
}
read_kit $corner
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints func
# Without a parasitics file the wires are estimated from placement, and every line says so.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
set block [ord::get_db_block]
set corner_name "[dict get {slow SS fast FF} $corner] $parasitics"

set macros 0
set least_lead ""
set least_slack ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set clock_pin [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "wclk"}]
  set macro_arrival [get_property [get_pins "$name/$clock_pin"] arrival_min_rise]
  set lead ""
  set lead_input ""
  set lead_start ""
  set slack ""
  set inputs 0
  set from_ports 0
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin_name in {clk rclk wclk}} continue
    set ends [find_timing_paths -to [get_pins "$name/$pin_name"] -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} continue
    set end [lindex $ends 0]
    incr inputs
    set start [get_property $end startpoint]
    set end_slack [get_property $end slack]
    if {$slack eq "" || $end_slack < $slack} {
      set slack $end_slack
    }
    # The startpoint is the launching register's output; its clock pin is CLK on every flip-flop of the kit. A
    # path from a port has no lead and is counted apart.
    if {[get_property $start is_port]} {
      incr from_ports
      continue
    }
    set register [get_full_name [get_cells -of_objects $start]]
    set register_clock [get_pins -quiet "$register/CLK"]
    if {[llength $register_clock] != 1} {
      error "macro_lead: $name/$pin_name starts at [get_full_name $start], which has no CLK pin"
    }
    set this_lead [expr {[get_property $register_clock arrival_min_rise] - $macro_arrival}]
    if {$lead eq "" || $this_lead < $lead} {
      set lead $this_lead
      set lead_input $pin_name
      set lead_start $register
    }
  }
  if {$inputs == 0 || $lead eq ""} {
    error "macro_lead: $name has no timed register path into its inputs"
  }
  if {$least_lead eq "" || $lead < $least_lead} {
    set least_lead $lead
  }
  if {$least_slack eq "" || $slack < $least_slack} {
    set least_slack $slack
  }
  puts [format "macro_lead: %s %-36s clock %6.1f ps, least lead %6.1f ps (%s from %s), worst input hold %6.1f ps,\
    %d inputs, %d from ports" $corner_name $name $macro_arrival $lead $lead_input $lead_start $slack $inputs $from_ports]
}
if {$macros == 0} {
  error "macro_lead: no macro in $::env(CHECK_DB)"
}
puts [format "macro_lead: %s %d macros, least lead %.1f ps, worst macro input hold %.1f ps" $corner_name $macros \
  $least_lead $least_slack]
