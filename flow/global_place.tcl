source flow/setup.tcl
load_stage $build_dir/2_3_scan.odb

# GLOBAL PLACEMENT
# The cells fill little of the free core, so the target density sets how
# tightly each unit clusters around its macros and pins. At 0.55 the receive
# logic packed the middle channel's west mouth and the route estimate
# overflowed there, and 0.40 routed without overflow until the synthesized
# design grew by 2%, when the global route overflowed seven gcells, five of
# them in that mouth. 0.35 packs the peak 12% less than 0.40.
set density 0.35
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
set tie_library [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/HI
global_connect

stage_done $build_dir/3_1_global_place.odb
