source flow/common.tcl
read_kit slow

# A database given in CDEC_PDN_CHECK_DB is only checked for its macro supply vias.
set check_only [info exists ::env(CDEC_PDN_CHECK_DB)]
if {$check_only} {
  read_db $::env(CDEC_PDN_CHECK_DB)
} else {
  read_db $build/3_floorplan.odb
}

if {!$check_only} {
  # SUPPLY NETS
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # CORE GRID
  # Rails on M1 and M2, straps on M5 to M7, and wide M8 and M9 straps that carry the supply from the bumps. M8 and
  # M9 carry no signals, so they take a 1.7 um strap of each net every 5.4 um, within the layers' 2 um maximum
  # width and 1 um wide-metal spacing. A 16 um bump pad so covers about three straps of its net.
  define_pdn_grid -name core -voltage_domains CORE -pins {M9}
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Cut pitches above M6 keep the via arrays within the spacing rules of V6 (0.045 um) and V8 (0.057 um).
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # MACROS
  # Every macro stands upright, so its M4 supply stripes run across the whole width, under vertical M5 straps. Each
  # macro gets straps of its own on M5 to M7 up to the core grid's M8, in place of the core grid's M5 to M7, which
  # crossed a bank once or twice. Sign-off adds the stated 2 mW of a bank to its Liberty power, so a bank draws
  # about 6.5 mW on the workload, 9.2 mA a net over 8.36 x 28 um, five times the cells' density.
  # Sizing for a bank: M5 0.12 um every 2.16 um gives 4 straps a net, 2.3 mA each, fed every 2.7 um from M6
  # (0.3 mV along a strap). M6 0.288 um every 2.7 um gives 10 straps a net, 0.9 mA each, and M7 0.288 um every
  # 2.7 um gives 3 straps a net, 3 mA each, that meet an M8 strap of their net every 5.4 um (under 1 mV). Every M4
  # stripe so has 4 vias of its net, about 130 uA a via.
  define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
  add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
  add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.8
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.08 0.08}

  pdngen
}

# MACRO SUPPLY VIAS
# Every M4 supply stripe of every macro must carry at least three vias of its net, one for each M5 strap of the
# macro grid that crosses it on a bank, so that no stripe hangs on a single via. The placement stage checks the
# whole grid once the cells sit on their rails.
set minimum_vias 3
set block [ord::get_db_block]
set landings {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      dict lappend landings $net_name [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
    }
  }
}

set short {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "pdn: [$inst getName] is turned $orient, so its M4 stripes no longer run across"
  }
  set box [$inst getBBox]
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  foreach net_name {VDD VSS} {
    set inside [lmap landing [dict get $landings $net_name] {
      lassign $landing x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set landing
    }]
    set counts {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        set x1 [expr {[$box xMin] + ($flip_x ? [$master getWidth] - [$shape xMax] : [$shape xMin])}]
        set x2 [expr {[$box xMin] + ($flip_x ? [$master getWidth] - [$shape xMin] : [$shape xMax])}]
        set y1 [expr {[$box yMin] + ($flip_y ? [$master getHeight] - [$shape yMax] : [$shape yMin])}]
        set y2 [expr {[$box yMin] + ($flip_y ? [$master getHeight] - [$shape yMin] : [$shape yMax])}]
        set vias 0
        foreach landing $inside {
          lassign $landing x y
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            incr vias
          }
        }
        lappend counts $vias
      }
    }
    if {[llength $counts] == 0} {
      lappend short "[$inst getName] $net_name"
      continue
    }
    set fewest [tcl::mathfunc::min {*}$counts]
    puts "pdn: [$inst getName] $net_name [llength $counts] stripes on M4, $fewest to [tcl::mathfunc::max {*}$counts] vias a stripe"
    if {$fewest < $minimum_vias} {
      lappend short "[$inst getName] $net_name"
    }
  }
}
if {[llength $short]} {
  error "pdn: macro supply stripes with fewer than $minimum_vias vias: $short"
}

if {!$check_only} {
  write_db [expr {[info exists ::env(CDEC_PDN_OUTPUT)] ? $::env(CDEC_PDN_OUTPUT) : "$build/4_pdn.odb"}]
}
