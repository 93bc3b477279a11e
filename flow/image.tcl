set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$::env(BUILD)/3_2_detail_place.odb"}]
read_db $database

# The supply straps, their pins, the tap columns and the fill would cover the
# whole die at this width, so they are dropped from this session's copy
# before the picture is taken.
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
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}

# Single cells are below a pixel, so before routing the cell density map
# stands for them. After routing the wires show where the cells are.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
save_image -width 1600 -display_option [list "Heat Maps/Placement Density" [expr {!$routed}]] $::env(IMAGE)
