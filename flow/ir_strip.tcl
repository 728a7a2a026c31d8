read_db $::env(IR_PLACED_DB)
set block [ord::get_db_block]

# The supply nets keep their cells' connections and lose every special wire and pin, so that a grid script can
# build its grid again on the placed cells.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

write_db $::env(IR_BARE_DB)
