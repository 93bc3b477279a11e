source flow/setup.tcl
load_stage $build_dir/3_1_global_place.odb

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# SETUP REPAIR
# Repair in global placement fixes slew only. The forward map's 512-to-1 read
# multiplexer hangs on the read pointer through a deep buffer tree, which can
# leave the reader's map capture short of a cycle at ss.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose

stage_done $build_dir/3_2_detail_place.odb

source flow/report.tcl
