source flow/common.tcl
source $build/2_modules.tcl
read_kit slow
read_verilog $build/1_synth.v
link_design cdec
set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZER FIRST STAGES
# A first stage samples a foreign signal, so it stays off the chains: its flop is the one whose D cone, within its
# synchronizer, holds no other flop of the synchronizer.
proc local_fanin_has_flop {inst prefix} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string equal -length [string length $prefix] $prefix [$driver getName]]} continue
      if {[[$driver getMaster] isSequential]} {
        return 1
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}

set first_stages {}
dict for {path module} $::cdec_modules {
  if {$module ne "cdec_sync"} continue
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $path/] $path/ [$inst getName]]} continue
    if {[[$inst getMaster] isSequential] && ![local_fanin_has_flop $inst $path/]} {
      lappend first_stages [$inst getName]
    }
  }
}

# SCAN FLOPS
# SDFHx* and SDFLx* keep the clock, D and QN of their plain twins. SE goes to scan_en, and SI takes the D net
# until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$inst getName]
  if {$name in $first_stages} {
    lappend kept "$name (synchronizer first stage)"
    continue
  }
  if {![regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDF\1\2} twin_name]} {
    if {[string match ICG* [$master getName]] || [string match SDF* [$master getName]]} continue
    lappend kept "$name ([$master getName], no scan twin)"
    continue
  }
  set twin [$db findMaster $twin_name]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept off the chains"
foreach line $kept {
  puts "scan: kept $line"
}

write_db $build/2_scan.odb
