source flow/setup.tcl
load_stage $build_dir/5_4_trim.odb

# FILL
# Fill cells carry only their supply rails, so they go in after routing.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# FINAL DATABASE
stage_done $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build_dir/6_final.v
