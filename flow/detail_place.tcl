source flow/setup.tcl
load_stage $build_dir/3_1_global_place.odb

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

stage_done $build_dir/3_2_detail_place.odb

source flow/report.tcl
