# Placed cells against the planned size, and the SLVT share of cells, on a placed or routed database.
set database $::env(CHECK_DB)
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
# The specification's planned size at two SISO units (Size); the requirements' estimate was about 50,000.
set planned_cells [expr {[info exists ::env(CHECK_PLANNED)] ? $::env(CHECK_PLANNED) : 150000}]
set cells_band 0.2
set slvt_limit 0.35

read_db $database
set block [ord::get_db_block]

# PENDING ROWS
# A target that is missed and listed in the pending file under its key is reported, not failed.
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key] && [string first ":" $key] < 0} {
      lappend pending $key
    }
  }
  close $handle
}

set failures 0
proc judge {key passed text} {
  global pending failures
  if {$passed} {
    puts [format "pass   %-14s %s" $key $text]
  } elseif {$key in $pending} {
    puts [format "open   %-14s %s (listed in the pending file)" $key $text]
  } else {
    puts [format "FAIL   %-14s %s" $key $text]
    incr failures
  }
}

# COUNT
# Taps, end caps, fill and decap are physical only and are not counted.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {[string match *WELLTAP* $type] || [string match *ENDCAP* $type] || [string match *SPACER* $type] || \
      [string match "*DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL   cells          no standard cells in $database"
  exit 1
}

set share [expr {double($slvt) / $cells}]
judge placed_cells [expr {abs($cells - $planned_cells) <= $cells_band * $planned_cells}] \
  "$cells placed cells against about $planned_cells"
judge slvt_share [expr {$share <= $slvt_limit}] \
  [format "%d SLVT of %d cells: %.1f%% (at most %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

if {$failures} {
  puts "check_cells: $failures failed"
  exit 1
}
puts "check_cells: no unlisted miss"
