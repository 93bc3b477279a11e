source flow/setup.tcl
set mode $::env(ECO_MODE)
set input [dict get {shift 5_3_hold_capture.odb capture 5_3_repair.odb} $mode]
read_db $build_dir/$input
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# MODE CONSTRAINTS
# The repair before this session worked on the functional constraints. In
# capture the dux and axi registers run on scan_clk through their test muxes,
# and the port budgets count from that tree's mean arrival, so a scan input
# missed hold at a dux register that no functional path showed. Each test
# mode is read here as sign-off reads it, with its own case analysis.
set ::env(SIGNOFF_MODE) $mode
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/5_2_route_slow.spef
read_spef -corner fast $build_dir/5_2_route_fast.spef

proc hold_figures {label} {
  puts [format "eco %s %s: setup %.3f ns at ss, hold %.3f ns at ss and %.3f ns at ff" \
    $::mode $label [sta::worst_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
hold_figures before

# HOLD REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
hold_figures after

# LEGALIZE THE NEW CELLS
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    continue
  }
  incr changed
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
global_connect
puts "eco $mode: $changed cells new or resized"

set report $build_dir/5_3_congestion_$mode.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
if {[file exists $report]} {
  error "eco $mode: the global route overflows, see $report"
}
stage_done $build_dir/5_3_hold_$mode.odb
