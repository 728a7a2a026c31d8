set build $::env(CDEC_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(CDEC_SETTINGS)

proc read_kit {corner} {
  global platform_dir
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_256x256.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef

  source $platform_dir/liberty_suppressions.tcl

  # Cells first: the first Liberty read sets the session's units to ps and fF.
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*] 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  set ::cdec_corner $corner
}

# A constraint that matches nothing only warns in OpenSTA, so the stages treat any warning while the SDC is read
# as an error.
proc read_constraints {mode} {
  set ::cdec_mode $mode
  utl::redirectStringBegin
  set failed [catch {read_sdc flow/cdec.sdc} message]
  set warnings [utl::redirectStringEnd]
  puts -nonewline $warnings
  if {$failed} {
    error "cdec.sdc in $mode: $message"
  }
  if {[regexp {WARNING|Warning} $warnings]} {
    error "cdec.sdc in $mode: warnings while reading the constraints"
  }
  source $::platform_dir/setRC.tcl
}

# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1, so in shift the registers behind the
# clock gates read as unclocked and unconstrained in this session. Sign-off times them; here shift is checked for
# everything else.
proc check_constraints {mode} {
  utl::redirectStringBegin
  if {$mode eq "func"} {
    check_setup
  } else {
    check_setup -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
  }
  set findings [utl::redirectStringEnd]
  puts -nonewline $findings
  if {[string trim $findings] ne ""} {
    error "check_setup in $mode is not clean"
  }
}

proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
}
