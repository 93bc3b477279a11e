source flow/setup.tcl
source flow/post_cts.tcl
source flow/routed_timing.tcl
load_stage $build_dir/5_2_route.odb
set block [ord::get_db_block]
read_extracted_timing $build_dir/5_2_route

# REPAIR
# Slew and capacitance first: the diodes and detours of the route put 1,343
# pins over the slew limit at ss on placement run 5. Only new and resized
# cells may move. The others are locked around the
# legalization. The margins cover the estimate on the changed nets.
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [sta::worst_slack -min -corner fast]
if {$setup_slack < 0 || $hold_slack < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Without the router's incremental mode, repair crashed (signal 11) on its
  # first buffering move.
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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
  global_route -end_incremental

  # ROUTE AGAIN
  # Routing only the changed nets stopped on a register's reset pin with no
  # access point (DRT-1231): a resized register shares the reset net, whose
  # wire must then go, and the neighbours' fixed wires covered that pin's
  # access points. Every signal net is therefore routed again, from a fresh
  # global route with the route stage's layer settings.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  # The trunk rule is lifted while the guides are built, as in the route
  # stage. Held, it made the router give up the rule on axi_clock and left
  # nine overflows at the west ends of the macro rows.
  set trunks {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend trunks [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  set_global_routing_layer_adjustment met1 0.40
  set_global_routing_layer_adjustment met2 0.30
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  set report $build_dir/5_3_congestion.rpt
  file delete $report
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report
  if {[file exists $report]} {
    error "eco: the global route overflows, see $report"
  }
  foreach trunk $trunks {
    lassign $trunk net rule
    $net setNonDefaultRule $rule
  }
  detailed_route -output_drc $build_dir/5_3_route_drc.rpt -verbose 1

  # ANTENNAS
  # Two rounds of diodes, each followed by a detailed route
  for {set round 0} {$round < 2} {incr round} {
    if {![check_antennas -report_file $build_dir/5_3_antenna.rpt]} break
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route -output_drc $build_dir/5_3_route_drc.rpt -verbose 1
  }
  check_antennas -report_file $build_dir/5_3_antenna.rpt
}

stage_done $build_dir/5_3_eco.odb
