source flow/common.tcl
read_db $build/11_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lef $::env(CHECK_LEF)
read_lef $lef
set master [[ord::get_db] findMaster cdec]
if {$master eq "NULL"} {
  puts "check_lef FAIL: no macro cdec in $lef"
  exit 1
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# OUTLINE OF THE DATABASE
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch [[lindex [$block getObstructions] 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]
set l_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "size [$master getWidth] x [$master getHeight] against the die's $width x $height"
}

# NOTCH AND COVER
# Nothing of the abstract may reach into the notch, and each signal layer must be blocked over the L but for the
# clearances at its pins.
lassign $signal_layers bottom top
foreach box [$master getObstructions] {
  set layer_name [[$box getTechLayer] getName]
  if {[overlaps $box $notch_x $notch_y $width $height]} {
    fail "obstruction on $layer_name reaches into the notch"
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
    fail "obstruction on $layer_name leaves the die"
  }
  if {![info exists covered($layer_name)]} {
    set covered($layer_name) 0.0
  }
  set covered($layer_name) [expr {$covered($layer_name) + double([$box getDX]) * [$box getDY]}]
}
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
  set layer_name [[$tech findRoutingLayer $level] getName]
  set share [expr {[info exists covered($layer_name)] ? $covered($layer_name) / $l_area : 0.0}]
  if {$share < 0.99} {
    fail [format "obstructions cover %.1f%% of the L on %s" [expr {100 * $share}] $layer_name]
  }
}

# PINS
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set expected {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set expected $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name has no pin"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType], the port [$bterm getIoType]"
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [pin_shapes $mterm]
  if {$shapes ne [lsort $placed]} {
    fail "pin $name is not where the port is placed"
  }
  foreach shape $shapes {
    lassign $shape layer_name x1 y1 x2 y2
    set on_edge [expr {$x1 == 0 || $y1 == 0 || $x2 == $width || ($y2 == $height && $x2 <= $notch_x) || \
      ($x2 == $notch_x && $y1 >= $notch_y) || ($y2 == $notch_y && $x1 >= $notch_x)}]
    if {!$on_edge} {
      fail "pin $name on $layer_name is not on an edge of the L"
    }
  }
}

# SUPPLY
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {$name in {VDD VSS}} {
    if {[$mterm getSigType] ne [dict get {VDD POWER VSS GROUND} $name]} {
      fail "$name is used as [$mterm getSigType]"
    }
    set layers [lsort -unique [lmap shape [pin_shapes $mterm] {lindex $shape 0}]]
    if {$layers ne [lsort $supply_layers]} {
      fail "$name has shapes on [join $layers {, }], not on [join $supply_layers { and }]"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[overlaps $box $notch_x $notch_y $width $height]} {
          fail "$name reaches into the notch on [[$box getTechLayer] getName]"
        }
      }
    }
  } elseif {![dict exists $expected $name]} {
    fail "pin $name is no port of the design"
  }
}
foreach name {VDD VSS} {
  if {[$master findMTerm $name] eq "NULL"} {
    fail "no supply pin $name"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "check_lef: $failure"
}
puts "check_lef: [dict size $expected] ports, [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions,\
  [llength $failures] findings in $lef"
if {[llength $failures]} {
  puts "check_lef FAIL"
  exit 1
}
puts "check_lef PASS"
