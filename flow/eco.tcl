source flow/setup.tcl
source flow/post_cts.tcl
load_stage $build_dir/5_2_route.odb
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires with the kit's rules fitted to Calibre,
# max RC for the slow corner and min RC for the fast one, as sign-off does.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $build_dir/5_3_$corner.spef
}

proc read_timing {} {
  global build_dir
  set_case_analysis 0 [get_ports test_mode]
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  read_spef -corner slow $build_dir/5_3_slow.spef
  read_spef -corner fast $build_dir/5_3_fast.spef
}
read_timing
timing_figures $build_dir/5_3_before_eco.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/5_3_setup_paths_before.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $build_dir/5_3_hold_paths_before.rpt

set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [sta::worst_slack -min -corner fast]

# REPAIR
# Only new and resized cells may move. The others are locked around the
# legalization, and every net on a cell that changed is routed again.
if {$setup_slack < 0 || $hold_slack < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -hold -hold_margin 0.02 -repair_tns 100

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
      continue
    }
    lappend changed $inst
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  global_connect

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $changed] cells new or resized, [llength $nets] nets routed again"

  global_route -end_incremental -congestion_report_file $build_dir/5_3_congestion.rpt
  detailed_route -output_drc $build_dir/5_3_route_drc.rpt -verbose 1
  if {[check_antennas -report_file $build_dir/5_3_antenna.rpt]} {
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route -output_drc $build_dir/5_3_route_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/5_3_antenna.rpt
  }

  # TIMING AFTER REPAIR
  foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $build_dir/5_3_$corner.spef
  }
  read_timing
}
timing_figures $build_dir/5_3_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/5_3_setup_paths.rpt

stage_done $build_dir/5_3_eco.odb
