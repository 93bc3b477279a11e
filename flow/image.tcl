read_db $::env(BUILD)/3_2_detail_place.odb

# The supply straps, their pins and the tap columns would cover the whole
# die at this width, so they are dropped from this session's copy before the
# picture is taken. Signal nets have no wires yet.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}

# Single cells are below a pixel, so the cell density map stands for them.
save_image -width 1600 -display_option [list "Heat Maps/Placement Density" true] $::env(IMAGE)
