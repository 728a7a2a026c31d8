source flow/common.tcl
set corner $::env(CDEC_CORNER)
set mode $::env(CDEC_MODE)
set view [dict get {slow SS fast FF} $corner]_$mode
set handoff $build/handoff

read_kit $corner
read_db $build/11_final.odb
read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $handoff/cdec.spef
report_parasitic_annotation

# The SDC drives every input through a BUFx4, which the model would count into every arc on top of the top level's
# own driver, the clock port's included.
set_drive 0 [all_inputs]

# CLOCK LATENCY
# From the clock port to the register clock pins, memories included, counted from the clock's edge.
proc clock_latency {clock rf} {
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time $rf]]
  set pins [all_registers -clock_pins -clock $clock]
  set early [lmap pin $pins {expr {[get_property $pin arrival_min_$rf] - $edge}}]
  set late [lmap pin $pins {expr {[get_property $pin arrival_max_$rf] - $edge}}]
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

set latencies {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend latencies $name {*}[clock_latency $name rise] [mean_clock_arrival $name]
}

# TIMING MODEL
file mkdir $handoff/raw
set raw_model $handoff/raw/cdec_$view.lib
write_timing_model -library_name cdec_$view -cell_name cdec $raw_model

# PORT ARCS IN FLAT STA
# Each arc is a slack with the port delay at 0 against one clock, no uncertainty and the SDC's output load. Setup
# is the period less the slack, hold the negative slack, and clock to output the period less the slack (late) or
# the slack itself (early). Paths between the clocks are left out, since an arc belongs to one clock.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to} {
      set_false_path -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The resets' max delay ignores the clock latency, which no arc of a model can carry, so the top sets its own.
unset_path_exceptions -setup -from [get_ports {rst_n reg_rst_n}]

# A port without a constrained path reads a slack of INF, or of exactly 0 where it drives nothing or sits at a
# constant, so a slack of 0 is confirmed by a path search.
proc port_slack {port clock min_max rf} {
  set slack [get_property $port slack_${min_max}_$rf]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return ""
  }
  if {$slack == 0} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay $min_max]
    } else {
      set paths [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay $min_max]
    }
    if {![llength $paths]} {
      return ""
    }
  }
  return $slack
}

proc flat_arcs {} {
  global inputs outputs clocks
  set arcs {}
  foreach clock $clocks {
    foreach other $clocks {
      unset_input_delay -clock $other $inputs
      unset_output_delay -clock $other $outputs
    }
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set period [get_property [get_clocks $clock] period]
    foreach port $inputs {
      foreach rf {rise fall} {
        set slack [port_slack $port $clock max $rf]
        if {$slack ne ""} {
          dict set arcs [list [get_full_name $port] $clock setup $rf] [expr {$period - $slack}]
        }
        set slack [port_slack $port $clock min $rf]
        if {$slack ne ""} {
          dict set arcs [list [get_full_name $port] $clock hold $rf] [expr {-$slack}]
        }
      }
    }
    foreach port $outputs {
      foreach rf {rise fall} {
        set slack [port_slack $port $clock max $rf]
        if {$slack ne ""} {
          dict set arcs [list [get_full_name $port] $clock late $rf] [expr {$period - $slack}]
        }
        set slack [port_slack $port $clock min $rf]
        if {$slack ne ""} {
          dict set arcs [list [get_full_name $port] $clock early $rf] $slack
        }
      }
    }
  }
  foreach clock $clocks {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    foreach rf {rise fall} {
      lassign [clock_latency $clock $rf] earliest latest
      dict set arcs [list $port $port tree_min $rf] $earliest
      dict set arcs [list $port $port tree_max $rf] $latest
    }
  }
  return $arcs
}

set graded [flat_arcs]
unset_timing_derate
set underated [flat_arcs]
set port_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex $outputs 0] max]]

# GRADE
# write_timing_model times the design without the SDC's derates and port loads, and it gives each output one
# clock-to-output arc, the late one, which would hide a hold miss at the top. Each arc is therefore moved onto flat
# STA with the grade at the SDC's port load, and the model is written twice, with the late clock-to-output for max
# analysis and with the early one for min analysis. A second, parallel arc in one library does not serve, since
# OpenSTA times both parallel arcs with the first one's tables.
proc table_value {index values x} {
  set points [llength $index]
  if {$points == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $points - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x1 x2
  lassign [lrange $values $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($x - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
}

proc numbers {text} {
  return [split [string map {" " ""} $text] ","]
}

# One timing group of the model, moved by the grade, as {max text min text}.
proc graded_group {lines pin capacitance} {
  global graded underated port_load shifts raw_offsets
  set group [join $lines "\n"]
  if {![regexp {timing_type : (\w+);} $group -> type]} {
    error "handoff: timing group of $pin without a type"
  }
  set related $pin
  regexp {related_pin : "([^"]+)";} $group -> related
  set sides [dict get {setup_rising {setup setup} hold_rising {hold hold} rising_edge {late early}
    min_clock_tree_path {tree_min tree_min} max_clock_tree_path {tree_max tree_max}} $type]
  set texts {}
  foreach check [lsort -unique $sides] {
    set output {}
    set table ""
    set index {}
    foreach line $lines {
      if {[regexp {^\s*(?:cell_|)(rise|fall)(?:_constraint|)\(} $line -> rf]} {
        set table $rf
        set index {}
      } elseif {[regexp {transition\(} $line]} {
        set table ""
      } elseif {[regexp {index_1\("([^"]+)"\)} $line -> text]} {
        set index [numbers $text]
      } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent text] && $table ne ""} {
        set key [list $pin $related $check $table]
        if {![dict exists $graded $key]} {
          error "handoff: the model's arc $key has no counterpart in flat STA"
        }
        set values [numbers $text]
        set raw [expr {[llength $index] ? [table_value $index $values [expr {$capacitance + $port_load}]] : [lindex $values 0]}]
        set shift [expr {[dict get $graded $key] - $raw}]
        dict lappend shifts $check $shift
        dict lappend raw_offsets $check [expr {$raw - [dict get $underated $key]}]
        dict unset graded $key
        set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] {,}]\");"
      }
      lappend output $line
    }
    dict set texts $check [join $output "\n"]
  }
  return [list max [dict get $texts [lindex $sides 0]] min [dict get $texts [lindex $sides 1]]]
}

set shifts {}
set raw_offsets {}
set stream [open $raw_model]
set lines [split [read $stream] "\n"]
close $stream
set result {max {} min {}}
set pin ""
set capacitance 0.0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  set line_of {}
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set capacitance 0.0
  } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
  } elseif {[regexp {^library \(} $line]} {
    set line_of [list max "library (cdec_${view}_max) \{" min "library (cdec_${view}_min) \{"]
  } elseif {[regexp {^\s*comment\s*:} $line]} {
    foreach {library edge} {max late min early} {
      dict set line_of $library "  comment : \"Generated by flow/handoff.tcl: write_timing_model on the final database at\
        $view, arcs moved onto flat STA with the grade, $edge clock-to-output for $library analysis\";"
    }
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set depth 0
    set group {}
    for {} {$i < [llength $lines]} {incr i} {
      set line [lindex $lines $i]
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} break
    }
    set line_of [graded_group $group $pin $capacitance]
  }
  foreach library {max min} {
    dict lappend result $library [expr {[dict exists $line_of $library] ? [dict get $line_of $library] : $line}]
  }
}
if {[dict size $graded]} {
  error "handoff: flat STA has arcs that the model lacks: [lrange [dict keys $graded] 0 9]"
}

# The constraint and tree arcs of write_timing_model are those of flat STA without the grade. Should that change,
# for instance once the derates are kept, the step above would apply the grade twice.
foreach check {setup hold tree_min tree_max} {
  set largest [tcl::mathfunc::max {*}[lmap offset [dict get $raw_offsets $check] {expr {abs($offset)}}]]
  if {$largest > 0.5} {
    error [format "handoff: write_timing_model's %s arcs differ from flat STA without the grade by up to %.2f ps" $check $largest]
  }
}
dict for {check values} $shifts {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set offsets [dict get $raw_offsets $check]
  puts [format "handoff: %s %-8s %4d arcs moved by %7.2f to %7.2f ps; model without the grade %6.2f to %6.2f ps off flat STA" \
    $view $check [llength $values] $low $high [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

foreach library {max min} {
  set stream [open $handoff/cdec_${view}_$library.lib w]
  puts $stream [join [dict get $result $library] "\n"]
  close $stream
}

# The latency is written last, so that it is never older than the model.
set stream [open $handoff/cdec_${view}_latency.txt w]
puts $stream "# Generated by flow/handoff.tcl from the final database at $view with extracted parasitics and the grade."
puts $stream "# Rising clock latency in ps from the clock port with ideal drive: the earliest and latest register clock"
puts $stream "# pin, and the mean over the registers that the SDC's port budgets count from."
puts $stream [format "%-8s %8s %8s %8s" clock earliest mean latest]
foreach {name earliest latest mean} $latencies {
  puts $stream [format "%-8s %8.1f %8.1f %8.1f" $name $earliest $mean $latest]
}
close $stream
