source flow/setup.tcl
load_stage $build_dir/5_3_hold_shift_ss.odb
set block [ord::get_db_block]

# ROUTE AGAIN ON THE OLD GUIDES
# An incremental detailed route of the changed nets stopped every time on
# placement run 5 with a reset pin far from any change (DRT-1231: no access
# point), and once failed it leaves the router's state behind, so a second
# try in the session started with the first one's violations. Every signal
# wire is therefore routed again on the guides of the route stage, with
# the changed nets' guides from the incremental global route.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $build_dir/5_3_route_drc.rpt -verbose 1

# ANTENNAS
# Three rounds of diodes, each followed by a detailed route. The diodes'
# supply pins are connected at once. Two rounds left 5 nets on eco_13 and 3
# on eco_15. Four rounds on an earlier database left 2 nets in place of 7,
# but their diodes put 24 pins over the slew limit at ss; that net, an SRAM
# data input behind a weak repair buffer, was cleared on eco_15 by the
# SRAM pin buffers, and repair leaves half the slew limit free for diodes.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $build_dir/5_3_antenna.rpt]} break
  repair_antennas_routed
  global_connect
  detailed_route -output_drc $build_dir/5_3_route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/5_3_antenna.rpt

stage_done $build_dir/5_3_eco.odb
