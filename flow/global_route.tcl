source flow/setup.tcl
source flow/post_cts.tcl
load_clocked_stage $build_dir/4_2_cts_repair.odb -placement
set block [ord::get_db_block]

# LAYERS
# Signals stay on met1 to met4, since met5 carries the supply straps. Over
# the macros only met4 is free, so the horizontal wiring of the block runs
# in the channels on met1 and met3. On placement run 5, met1 and met2 held
# back at 0.45 and 0.35 left 68 overflows after 30 extra iterations, and at
# 0.40 and 0.30 none. The first detailed route had stalled on met1 shorts
# at 0.25, so met1 keeps as much in reserve as still fits.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
# The router runs on one thread and stops after 30 extra iterations, so
# that a route that cannot fit shows where in its report.
proc route_and_count {report} {
  file delete $report
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report

  # The router writes the report only when some gcell overflows.
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {overflow:(\d+)} $line -> amount]} { incr overflow $amount }
    }
    close $channel
  }
  puts "global route overflow: $overflow"
  return $overflow
}
set overflow [route_and_count $build_dir/5_1_congestion.rpt]

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
timing_figures $build_dir/5_1_before_repair.rpt

# Repair on global routes is worth its run time only once the routes fit.
# The repaired cells are legalized and the whole design is routed again.
# An incremental route after repair left one overflow on placement run 5,
# and the detailed router refuses congested guides (DRT-0352).
if {$overflow == 0} {
  repair_design
  repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_connect
  set overflow [route_and_count $build_dir/5_1_congestion_after_repair.rpt]
}
if {$overflow != 0} {
  error "global route: $overflow overflows, see $build_dir/5_1_congestion*.rpt"
}

# REPORTS
# They are taken before antenna repair. After it, estimate_parasitics
# stopped with EST-0005 on placement run 5.
source flow/clock_report.tcl
estimate_parasitics -global_routing
timing_figures $build_dir/5_1_timing.rpt
clock_report $build_dir/5_1_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/5_1_setup_paths.rpt

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $build_dir/5_1_antenna.rpt

# CLOCK TRUNKS
# The upper levels of each tree, from the port buffers and the clock muxes
# (and the buffer of the gated trees beside the root) down to the builder's
# third level, get double width and spacing for the detailed router. The
# rule is assigned after global routing. Assigned before it, the router
# spent a round of 15 extra iterations on every trunk that crossed the west
# ends of the macro rows, and then gave the rule up on that net anyway
# (GRT-0273).
create_ndr -name clock_trunk \
  -width {met1 0.28 met2 0.28 met3 0.6 met4 0.6} \
  -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
set trunks 0
foreach net [$block getNets] {
  set loads 0
  set stages 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      continue
    }
    incr loads
    if {[regexp {clkbuf|clkdlybuf|dlclkp|mux2} [[[$iterm getInst] getMaster] getName]]} { incr stages }
  }
  if {$loads == 0 || $stages != $loads} continue
  if {![regexp {^(clkbuf_[012]_|.*_clk_input|.*_clock_root|clkbuf_gated_|u_.*_mux\.u_cell)} $driver]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "clock trunk nets: $trunks"

stage_done $build_dir/5_1_grt.odb
