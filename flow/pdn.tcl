source flow/common.tcl
read_kit slow
read_db $build/3_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and wide M8 and M9 straps that carry the supply from the bumps. M8 and
# M9 repeat every 10.8 um, so that a 16 um bump pad always covers a strap of its net.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6 keep the via arrays within the spacing rules of V6 (0.045 um) and V8 (0.057 um).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACROS
# Every macro stands upright, so its M4 supply stripes run across, under the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# MACRO SUPPLY VIAS
# Every macro must have vias landing on its M4 supply stripes, for each net. The placement stage checks the whole
# grid once the cells sit on their rails.
set block [ord::get_db_block]
set unfed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax] || \
            [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M4"} {
          incr vias
        }
      }
    }
    puts "pdn: [$inst getName] $net_name $vias vias on M4"
    if {$vias == 0} {
      lappend unfed "[$inst getName] $net_name"
    }
  }
}
if {[llength $unfed]} {
  error "pdn: macro supply pins without vias: $unfed"
}

write_db $build/4_pdn.odb
