source flow/common.tcl

# The session reads no Liberty: with it, the solver took neither the layers' resistance nor set_layer_rc's.
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# WIRE RESISTANCE
# The solver reads the resistance of the technology's layers, which the kit's LEF leaves empty. The kit's RC file
# gives it per um at the minimum width (kOhm) for M1 to M7 and per cut for V1 to V8, and the extraction rules give
# M8 and M9, so each figure is turned into ohms a square or a cut.
set resistances {M8 8.4e-3 M9 8.9e-3}
set file [open $platform_dir/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -(?:layer|via) (\w+) -resistance ([-+.0-9eE]+)} $line -> layer_name value]} {
    dict set resistances $layer_name $value
  }
}
close $file
dict for {layer_name value} $resistances {
  set layer [$tech findLayer $layer_name]
  if {[$layer getType] eq "ROUTING"} {
    $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / double($dbu)}]
  } else {
    $layer setResistance [expr {$value * 1e3}]
  }
}
puts "ir: resistance [join [lmap layer_name [dict keys $resistances] {format "%s %.3f" $layer_name [[$tech findLayer $layer_name] getResistance]}] {, }]"

# INSTANCE POWER
# Every instance takes its power on the workload from a table (columns instance and total_w, as the sign-off power
# report writes it), and every macro draws its stated figure on top, as sign-off counts it. The cells are scaled
# so that the block draws the workload's total, which spreads the power of the clock tree and repair buffers of
# later stages over the placed cells. Every instance gets a figure, since the solver would ask STA for the rest.
set total_power $::env(IR_TOTAL_POWER)
set stated_power {fakeram7_256x256 8e-3 fakeregfile_64x64 2e-3}
set workload {}
set file [open $::env(IR_POWER_TABLE)]
set header [split [gets $file] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  error "ir: $::env(IR_POWER_TABLE) has no instance and total_w columns"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set workload [lindex $fields $name_column] [lindex $fields $power_column]
}
close $file

set scene [sta::cmd_scene]
set cell_powers {}
set cell_total 0.0
set macro_total 0.0
set unlisted 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $workload $name]} {
    if {[$inst isBlock]} {
      error "ir: macro $name is not in $::env(IR_POWER_TABLE)"
    }
    psm::set_inst_power $inst $scene 0.0
    incr unlisted
    continue
  }
  set power [dict get $workload $name]
  if {[dict exists $stated_power $master_name]} {
    set power [expr {$power + [dict get $stated_power $master_name]}]
    psm::set_inst_power $inst $scene $power
    set macro_total [expr {$macro_total + $power}]
  } else {
    lappend cell_powers $inst $power
    set cell_total [expr {$cell_total + $power}]
  }
}
set scale [expr {($total_power - $macro_total) / $cell_total}]
foreach {inst power} $cell_powers {
  psm::set_inst_power $inst $scene [expr {$power * $scale}]
}
puts [format "ir: macros %.1f mW, placed cells %.1f mW scaled by %.3f, total %.1f mW, %d placed cells not in the table" \
  [expr {$macro_total * 1e3}] [expr {$cell_total * 1e3}] $scale [expr {$total_power * 1e3}] $unlisted]

# BUMP SOURCES
# The solver feeds a net through its pins, so the grid's M9 pins become plain straps and every source point of
# the pad model becomes a 1.6 um square pin on its strap.
proc read_sources {path net_name} {
  set sources {}
  set in_net 0
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^sources\.(\w+)} $line -> name]} {
      set in_net [expr {$name eq $net_name}]
    } elseif {$in_net && [regexp {\["(\w+)", *([-0-9.]+), *([-0-9.]+)\]} $line -> layer x y]} {
      lappend sources [list $layer $x $y]
    }
  }
  close $file
  return $sources
}

set source_size 1.6
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_bump]
  }
  set bpin [odb::dbBPin_create $bterm]
  set sources [read_sources $::env(IR_SOURCES) $net_name]
  if {[llength $sources] == 0} {
    error "ir: no $net_name sources in $::env(IR_SOURCES)"
  }
  set half [expr {round($source_size / 2 * $dbu)}]
  foreach source $sources {
    lassign $source layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM
  puts "ir: $net_name [llength $sources] source points"
}

# OUTLINE FOR THE PICTURE
set out [open $::env(IR_OUT)/boxes.txt w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "notch [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
}
