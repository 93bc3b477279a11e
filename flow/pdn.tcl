source flow/setup.tcl
load_stage $build_dir/2_1_floorplan.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails under the rows, met4 straps upright and met5 straps across. The
# met4 straps run to the die edge, and their ends on the north and south
# edges are the supply pins. Signals keep met1 to met4 between the straps.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The met5 straps cross the SRAMs, whose obstructions stop at met4, and drop
# onto the vccd1 and vssd1 rings on met4.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY PINS
# pdngen also makes pin shapes of met4 strap pieces that end at a macro halo
# inside the die. Each pin is rebuilt from its shapes on the north and south
# edges alone, so that the grid is fed where the chip's supply reaches it.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  foreach port [[$block findNet $name] getBTerms] {
    foreach pin [$port getBPins] {
      set edge_boxes {}
      set inside 0
      foreach box [$pin getBoxes] {
        if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
          lappend edge_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr inside
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach edge_box $edge_boxes {
        odb::dbBox_create $pin {*}$edge_box
      }
      $pin setPlacementStatus FIRM
      puts "pdn: $name pin keeps [llength $edge_boxes] strap ends and drops $inside shapes inside the die"
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

stage_done $build_dir/2_2_pdn.odb
