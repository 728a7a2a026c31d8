source flow/common.tcl
read_db $build/11_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$build/handoff/cdec.lef"}]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# OUTLINE
# The die is the bounding rectangle, and the notch is where the floorplan put its obstructions.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x $width
set notch_y $height
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set notch_x [expr {min($notch_x, [$box xMin])}]
  set notch_y [expr {min($notch_y, [$box yMin])}]
  if {[$box xMax] != $width || [$box yMax] != $height} {
    error "handoff_lef: an obstruction of the database leaves the top-right corner"
  }
}
if {$notch_x >= $width || $notch_y >= $height} {
  error "handoff_lef: no notch in the database"
}
puts "handoff_lef: die [um $width] x [um $height] um, notch from x [um $notch_x] y [um $notch_y]"

# PINS
proc rect_text {box} {
  return "RECT [join [lmap value $box {um $value}]] ;"
}

set pins {}
set clearances {}
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend shapes [$layer getName] $rect

      # The top's wire reaches the pin from outside the block, so the obstruction keeps one track pitch clear of it.
      set pitch [$layer getPitch]
      lassign $rect x1 y1 x2 y2
      dict lappend clearances [$layer getName] [list [expr {max(0, $x1 - $pitch)}] [expr {max(0, $y1 - $pitch)}] \
        [expr {min($width, $x2 + $pitch)}] [expr {min($height, $y2 + $pitch)}]]
    }
  }
  if {![dict size $shapes]} {
    error "handoff_lef: port $name has no pin shape"
  }
  lappend pins [list $name [$bterm getIoType] $type $shapes]
}

# SUPPLY
# The grid's straps on the supply layers are the pins where the top's bumps land.
set supplies {}
foreach net_name {VDD VSS} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni $supply_layers} continue
      dict lappend shapes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  foreach layer_name $supply_layers {
    if {![dict exists $shapes $layer_name]} {
      error "handoff_lef: $net_name has no strap on $layer_name"
    }
  }
  dict set supplies $net_name $shapes
}

# OBSTRUCTIONS
# Each signal layer is blocked over the L. Where the layer has pins, the L is cut into an inner L and a ring as
# deep as the deepest clearance, and the clearances are taken out of the ring.
proc subtract {rects box} {
  lassign $box bx1 by1 bx2 by2
  set result {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
      lappend result $rect
      continue
    }
    set low [expr {max($y1, $by1)}]
    set high [expr {min($y2, $by2)}]
    if {$by1 > $y1} {
      lappend result [list $x1 $y1 $x2 $by1]
    }
    if {$by2 < $y2} {
      lappend result [list $x1 $by2 $x2 $y2]
    }
    if {$bx1 > $x1} {
      lappend result [list $x1 $low $bx1 $high]
    }
    if {$bx2 < $x2} {
      lappend result [list $bx2 $low $x2 $high]
    }
  }
  return $result
}

proc obstruction {layer_name} {
  global width height notch_x notch_y clearances
  if {![dict exists $clearances $layer_name]} {
    return [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
  }
  set depth 0
  foreach box [dict get $clearances $layer_name] {
    lassign $box x1 y1 x2 y2
    set depth [expr {max($depth, $x2 - $x1, $y2 - $y1)}]
  }
  set inner [list \
    [list $depth $depth [expr {$width - $depth}] [expr {$notch_y - $depth}]] \
    [list $depth [expr {$notch_y - $depth}] [expr {$notch_x - $depth}] [expr {$height - $depth}]]]
  set ring [list \
    [list 0 0 $width $depth] \
    [list [expr {$width - $depth}] $depth $width $notch_y] \
    [list [expr {$notch_x - $depth}] [expr {$notch_y - $depth}] [expr {$width - $depth}] $notch_y] \
    [list [expr {$notch_x - $depth}] $notch_y $notch_x [expr {$height - $depth}]] \
    [list 0 [expr {$height - $depth}] $notch_x $height] \
    [list 0 $depth $depth [expr {$height - $depth}]]]
  foreach box [dict get $clearances $layer_name] {
    set ring [subtract $ring $box]
  }
  return [concat $inner [lsort -integer -index 1 [lsort -integer -index 0 $ring]]]
}

lassign $signal_layers bottom top
set signal_layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level >= [[$tech findLayer $bottom] getRoutingLevel] && $level <= [[$tech findLayer $top] getRoutingLevel]} {
    lappend signal_layer_names [$layer getName]
  }
}

# LEF
set stream [open $lef w]
puts $stream "# Generated by flow/handoff_lef.tcl from the final database: the L outline with the notch open, pins as"
puts $stream "# placed, obstructions on $bottom to $top over the L, and the supply straps on [join $supply_layers { and }]."
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $stream "MACRO cdec"
puts $stream "  CLASS BLOCK ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  FOREIGN cdec 0 0 ;"
puts $stream "  SIZE [um $width] BY [um $height] ;"

# The fins must keep the die's direction, so the block may be flipped but never turned.
puts $stream "  SYMMETRY X Y ;"
foreach pin $pins {
  lassign $pin name direction type shapes
  puts $stream "  PIN $name"
  puts $stream "    DIRECTION $direction ;"
  puts $stream "    USE $type ;"
  puts $stream "    PORT"
  dict for {layer_name rects} $shapes {
    puts $stream "      LAYER $layer_name ;"
    foreach rect $rects {
      puts $stream "        [rect_text $rect]"
    }
  }
  puts $stream "    END"
  puts $stream "  END $name"
}
dict for {net_name shapes} $supplies {
  puts $stream "  PIN $net_name"
  puts $stream "    DIRECTION INOUT ;"
  puts $stream "    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $stream "    PORT"
  dict for {layer_name rects} $shapes {
    puts $stream "      LAYER $layer_name ;"
    foreach rect [lsort -integer -index 0 $rects] {
      puts $stream "        [rect_text $rect]"
    }
  }
  puts $stream "    END"
  puts $stream "  END $net_name"
}
puts $stream "  OBS"
foreach layer_name $signal_layer_names {
  puts $stream "    LAYER $layer_name ;"
  foreach rect [obstruction $layer_name] {
    puts $stream "      [rect_text $rect]"
  }
}
puts $stream "  END"
puts $stream "END cdec\n\nEND LIBRARY"
close $stream
puts "handoff_lef: [llength $pins] signal pins, [llength $signal_layer_names] obstructed layers in $lef"
