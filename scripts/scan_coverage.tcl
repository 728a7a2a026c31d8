set database $::env(CHECK_DB)
set chain_file $::env(CHECK_CHAINS)
set async_ports {rst_n reg_rst_n}

read_db $database
set block [ord::get_db_block]

# CHAIN FILE
# One line per scan flop: chain, clock, position and instance, as the stitch stage writes it.
set chain_of {}
set chain_clock {}
set chain_lengths {}
set errors 0
set handle [open $chain_file r]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue

  # Split on blanks, not as a Tcl list, which would take the backslashes of escaped brackets.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]]} {
    puts "scan_coverage: unread line in $chain_file: $line"
    incr errors
    continue
  }
  lassign $fields chain clock position name
  dict set chain_of $name $chain
  dict set chain_clock $chain $clock
  dict incr chain_lengths $chain
}
close $handle

# TRACES
# Back from a pin through buffers and inverters, and for clocks through clock gates, to a port or to the first
# other cell.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace_back {iterm through_gates} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return [list undriven ""]
}

# Flops and input ports in the logic cone of a pin, each with its clock domain.
proc fanin_sources {iterm} {
  set sources {}
  set nets [list [$iterm getNet]]
  set seen {}
  while {[llength $nets] && [dict size $seen] < 1000} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend sources [list port [$bterm getName] ""]
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend sources [list flop [$inst getName] [clock_domain $inst]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return $sources
}

proc clock_domain {inst} {
  lassign [trace_back [$inst findITerm CLK] 1] kind source
  if {$kind eq "port"} {
    return $source
  }
  return "none"
}

# FLOPS
set flops 0
set on_chains 0
set domain_flops {}
set domain_chained {}
set off_chain {}
set gates 0
set gates_on_scan_enable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set master_name [$master getName]
  set name [$inst getName]

  # Clock gates open in shift when their SE comes from scan_en.
  if {[string match ICG* $master_name]} {
    incr gates
    lassign [trace_back [$inst findITerm SE] 0] kind source
    if {$kind eq "port" && $source eq "scan_en"} {
      incr gates_on_scan_enable
    } else {
      puts "scan_coverage: clock gate $name takes SE from $kind $source, not scan_en"
      incr errors
    }
    continue
  }

  incr flops
  set domain [clock_domain $inst]
  dict incr domain_flops $domain
  if {[dict exists $chain_of $name]} {
    set chain [dict get $chain_of $name]
    incr on_chains
    dict incr domain_chained $domain
    if {![string match SDF* $master_name]} {
      puts "scan_coverage: $name is on chain $chain but is a $master_name, not a scan flop"
      incr errors
    }
    if {[dict get $chain_clock $chain] ne $domain} {
      puts "scan_coverage: $name is on the [dict get $chain_clock $chain] chain $chain but clocked from $domain"
      incr errors
    }
    dict unset chain_of $name
    continue
  }

  # A flop off the chains is accounted for only as a synchronizer's first stage: a plain flop whose D cone holds
  # an asynchronous reset input or a flop of the other clock domain.
  set foreign {}
  foreach source [fanin_sources [$inst findITerm D]] {
    lassign $source kind source_name source_domain
    if {$kind eq "port" && $source_name in $async_ports} {
      lappend foreign "port $source_name"
    } elseif {$kind eq "flop" && $source_domain ne $domain} {
      lappend foreign "$source_name on $source_domain"
    }
  }
  if {[string match SDF* $master_name]} {
    set reason "unexplained, a scan flop on no chain"
    incr errors
  } elseif {[llength $foreign]} {
    set reason "synchronizer first stage, D from [join [lsort -unique $foreign] {, }]"
  } else {
    set reason "unexplained, D cone within $domain"
    incr errors
  }
  lappend off_chain [list $name $master_name $domain $reason]
}

dict for {name chain} $chain_of {
  puts "scan_coverage: $name of chain $chain is not a flop of the database"
  incr errors
}

# REPORT
if {$flops == 0} {
  puts "scan_coverage FAIL: no flops in $database"
  exit 1
}
puts [format "scan_coverage: %d flops, %d on %d chains (%.2f%%), %d off the chains" $flops $on_chains \
  [dict size $chain_lengths] [expr {100.0 * $on_chains / $flops}] [llength $off_chain]]
dict for {domain count} $domain_flops {
  set chained [expr {[dict exists $domain_chained $domain] ? [dict get $domain_chained $domain] : 0}]
  puts [format "scan_coverage:   %-8s %6d flops, %6d on chains (%.2f%%)" $domain $count $chained \
    [expr {100.0 * $chained / $count}]]
}
foreach entry [lsort -index 0 $off_chain] {
  lassign $entry name master_name domain reason
  puts "scan_coverage: off the chains: $name ($master_name on $domain): $reason"
}
puts "scan_coverage: $gates clock gates, $gates_on_scan_enable with SE from scan_en"
if {$gates == 0} {
  puts "scan_coverage: no clock gate found"
  incr errors
}

if {$errors > 0} {
  puts "scan_coverage FAIL: $errors findings"
  exit 1
}
puts "scan_coverage PASS"
