source flow/setup.tcl
source flow/post_cts.tcl
load_clocked_stage $build_dir/4_2_cts_repair.odb -placement
set block [ord::get_db_block]

# LAYERS
# Signals stay on met1 to met4, since met5 carries the supply straps. The
# placement estimate's adjustments (0.45 and 0.35 on met1 and met2) left 585
# overflows at the west ends of the macro rows, where routes had been pushed
# over the macros. At 0.25 and 0.15, about the platform's own 0.2, none was.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
# The router runs on one thread, and a round of extra iterations against
# overflow took minutes, so it stops after 15 and the report shows where.
file delete $build_dir/5_1_congestion.rpt
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $build_dir/5_1_congestion.rpt

# The router writes the report only when some gcell overflows.
set overflow 0
if {[file exists $build_dir/5_1_congestion.rpt]} {
  set channel [open $build_dir/5_1_congestion.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> amount]} { incr overflow $amount }
  }
  close $channel
}
puts "global route overflow: $overflow"

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
timing_figures $build_dir/5_1_before_repair.rpt

# Repair on global routes is worth its run time only once the routes fit.
# The nets that repair touched are routed again around the legalization.
if {$overflow == 0} {
  repair_design
  repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100
  global_route -start_incremental
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/5_1_congestion_after_repair.rpt
  global_connect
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
# down to the builder's third level, get double width and spacing for the
# detailed router. The rule is assigned after global routing. Assigned
# before it, the router spent a round of 15 extra iterations on every trunk
# that crossed the west ends of the macro rows, and then gave the rule up on
# that net anyway (GRT-0273).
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
  if {![regexp {^(clkbuf_[012]_|.*_clk_input|.*_clock_root|u_.*_mux\.u_cell)} $driver]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "clock trunk nets: $trunks"

stage_done $build_dir/5_1_grt.odb
