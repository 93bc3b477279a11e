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

# LONG WIRES
# Antenna repair put 9,046 diodes on 969 nets, 7,344 of them on the 329 nets
# that took ten or more. Those are single wires of 300 to 1,400 um into an
# SRAM pin or a flop's D or SCD, where one diode raises the allowed ratio by
# only about 170 and each further one less, so repair added diodes round
# after round. A trial repair finds those nets, and each is cut into pieces
# of at most 300 um by buf_4 cells placed on its own global route, so that
# the split takes no new tracks. Every diode of the trial comes out again.
source flow/long_wires.tcl
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
set diodes [diode_count trial]

# Setup slack at each such net's sinks, on the trial's routes before repair
estimate_parasitics -global_routing
set net_slack [dict create]
dict for {name count} $diodes {
  if {$count < 10} continue
  set worst 1e9
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  dict set net_slack $name $worst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { odb::dbInst_destroy $inst }
}

# The macros with a 5 um margin, where no buffer can stand
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] - 5000}] [expr {[$box yMin] - 5000}] \
    [expr {[$box xMax] + 5000}] [expr {[$box yMax] + 5000}]]
}

# insert_buffer stopped with EST-0104 on the global-route estimate once the
# diodes were gone, so the buffers go in on the placement estimate.
estimate_parasitics -placement
set split_nets 0
set split_buffers 0
dict for {name count} $diodes {
  if {$count < 10} continue
  set added [split_long_wire [$block findNet $name] 300000 $macros [dict get $net_slack $name]]
  if {$added > 0} {
    incr split_nets
    incr split_buffers $added
  }
}
puts "antenna: $split_nets long wires split with $split_buffers buffers"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect
set overflow [route_and_count $build_dir/5_1_congestion_split.rpt]
estimate_parasitics -global_routing
timing_figures $build_dir/5_1_after_split.rpt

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
diode_count final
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
