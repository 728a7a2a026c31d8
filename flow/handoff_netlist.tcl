source flow/common.tcl
read_kit slow
read_db $build/11_final.odb

# Fill, tap and decap cells are the masters without a signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff_netlist: left out [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $build/handoff/cdec_logic.v
