# MODE
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::cdec_mode]} {
  set sdc_mode $::cdec_mode
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "cdec.sdc: unknown mode '$sdc_mode', expected func or shift"
}
set sdc_dir [file dirname [file normalize [info script]]]

# CLOCKS
if {$sdc_mode eq "func"} {
  create_clock -name clk -period 1250 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Both are static in each mode: held low for the function and high for scan shift.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# GRADE
source [file join $sdc_dir grade.tcl]

# PORT GROUPS
set llr_inputs [get_ports {llr_valid llr_data[*]}]
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set hd_outputs [get_ports {hd_valid hd_data[*] hd_last hd_status[*]}]
set ready_outputs [get_ports {llr_ready desc_ready}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set clk_static_inputs [get_ports {hd_ready scan_en test_mode}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set reg_scan_input [get_ports {scan_in[16]}]
set reg_scan_output [get_ports {scan_out[16]}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

if {$sdc_mode eq "func"} {

  # LLR INPUT
  set_input_delay {*}$clk_outside -max 450 $llr_inputs
  set_input_delay {*}$clk_outside -min 0 $llr_inputs

  # BLOCK DESCRIPTOR
  set_input_delay {*}$clk_outside -max 500 $desc_inputs
  set_input_delay {*}$clk_outside -min 0 $desc_inputs

  # HARD DECISIONS
  set_output_delay {*}$clk_outside -max 625 $hd_outputs
  set_output_delay {*}$clk_outside -min 0 $hd_outputs

  # HANDSHAKE RETURNS AND STATIC INPUTS
  set_output_delay {*}$clk_outside -max 625 [concat $ready_outputs $clk_scan_outputs]
  set_output_delay {*}$clk_outside -min 0 [concat $ready_outputs $clk_scan_outputs]
  set_input_delay {*}$clk_outside -max 625 [concat $clk_static_inputs $clk_scan_inputs]
  set_input_delay {*}$clk_outside -min 0 [concat $clk_static_inputs $clk_scan_inputs]

  # REGISTER PORT
  set_input_delay {*}$reg_outside -max 4000 $reg_inputs
  set_input_delay {*}$reg_outside -min 0 $reg_inputs
  set_output_delay {*}$reg_outside -max 4000 $reg_outputs
  set_output_delay {*}$reg_outside -min 0 $reg_outputs

  # The register-domain scan chain's ends belong to reg_clk, like the register port.
  set_input_delay {*}$reg_outside -max 4000 $reg_scan_input
  set_input_delay {*}$reg_outside -min 0 $reg_scan_input
  set_output_delay {*}$reg_outside -max 4000 $reg_scan_output
  set_output_delay {*}$reg_outside -min 0 $reg_scan_output

} else {

  # EVERY PORT IN SHIFT
  # Chains 0 to 15 shift on clk and chain 16 on reg_clk.
  set shift_clk_inputs [concat $llr_inputs $desc_inputs $clk_static_inputs $clk_scan_inputs]
  set shift_clk_outputs [concat $hd_outputs $ready_outputs $clk_scan_outputs]
  set shift_reg_inputs [concat $reg_inputs $reg_scan_input]
  set shift_reg_outputs [concat $reg_outputs $reg_scan_output]
  set_input_delay {*}$clk_outside -max 4000 $shift_clk_inputs
  set_input_delay {*}$clk_outside -min 0 $shift_clk_inputs
  set_output_delay {*}$clk_outside -max 4000 $shift_clk_outputs
  set_output_delay {*}$clk_outside -min 0 $shift_clk_outputs
  set_input_delay {*}$reg_outside -max 4000 $shift_reg_inputs
  set_input_delay {*}$reg_outside -min 0 $shift_reg_inputs
  set_output_delay {*}$reg_outside -max 4000 $shift_reg_outputs
  set_output_delay {*}$reg_outside -min 0 $shift_reg_outputs
}

# RESETS
# rst_n is asynchronous to clk. With test_mode low it reaches only the first stage of its reset synchronizer,
# which is there to resolve a fall or rise inside its sampling window, so it is bounded like the clock-domain
# crossings, to one clk period with no hold check. reg_rst_n is asynchronous to reg_clk in the same way and reaches
# only the first stage of its own synchronizer.
if {$sdc_mode eq "func"} {
  set_input_delay {*}$clk_outside 0 [get_ports rst_n]
  set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
  set_max_delay 1250 -ignore_clock_latency -from [get_ports reg_rst_n]
  set_false_path -hold -from [get_ports reg_rst_n]
} else {
  # The tester holds both resets inactive while it shifts. With test_mode high they would otherwise bypass their
  # synchronizers and reach the handshake outputs and the other domain's synchronizer combinationally.
  set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
}

# CLOCK DOMAIN CROSSINGS
# clk and reg_clk are asynchronous. Every path between them ends in a two-flop synchronizer or in held data that a
# synchronized request qualifies, so each direction is bounded to one functional clk period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
