source flow/setup.tcl
source flow/post_cts.tcl
load_clocked_stage $build_dir/4_1_cts.odb -placement
timing_figures $build_dir/4_2_before_repair.rpt

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at ss and hold at ff. Hold
# gets a margin because the estimate before routing reads short wires.
repair_design
repair_timing -setup -hold -hold_margin 0.12 -repair_tns 100 -verbose

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

stage_done $build_dir/4_2_cts_repair.odb

# REPORTS
estimate_parasitics -placement
timing_figures $build_dir/4_2_timing.rpt
source flow/clock_report.tcl
clock_report $build_dir/4_2_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/4_2_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $build_dir/4_2_hold_paths.rpt
