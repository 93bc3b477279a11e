source flow/setup.tcl
load_stage $build_dir/5_1_grt.odb

# DETAILED ROUTE
# The guides come from the global route stored with the database, and the
# layers (met1 to met4) from load_stage.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_route \
  -output_drc $build_dir/5_2_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# ANTENNAS
# Long nets that the router bent away from their guides can break the rule
# again. They get diodes and one more detailed route.
if {[check_antennas -report_file $build_dir/5_2_antenna.rpt]} {
  repair_antennas_routed
  detailed_route \
    -output_drc $build_dir/5_2_route_drc.rpt \
    -verbose 1
  check_antennas -report_file $build_dir/5_2_antenna.rpt
}

stage_done $build_dir/5_2_route.odb
