source flow/setup.tcl
source flow/post_cts.tcl
load_clocked_stage $build_dir/4_2_cts_repair.odb -placement
set block [ord::get_db_block]

# SRAM PIN BUFFERS
# A scan flop 260 um from an SRAM data pin drove its wire with six diodes,
# since the views give each input a gate area of 0.06 um2, and a macro output
# drove 80 um of wire to 65 fF against its 27.56 fF limit. Every SRAM pin
# whose far end lies more than 50 um away gets a buffer in the first free
# row or column outside the macro edge, so the macro sees a short stub on
# either side. The gcells on a macro edge have almost no room across the
# edge, and buffers 4 or 12 um out made the nets that arrive along the edge
# turn across it, which overflowed the global route by 5 to 7.
proc sram_pin_location {macro_box x y} {
  set gap [ord::microns_to_dbu 1.0]
  set width [ord::microns_to_dbu 2.76]
  set height [ord::microns_to_dbu 2.72]
  set distances [list \
    [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $x}] \
    [expr {$y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $y}]]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set x [expr {$x - $width / 2}]
  set y [expr {$y - $height / 2}]
  switch $nearest {
    0 { set x [expr {[$macro_box xMin] - $gap - $width}] }
    1 { set x [expr {[$macro_box xMax] + $gap}] }
    2 { set y [expr {[$macro_box yMin] - $gap - $height}] }
    3 { set y [expr {[$macro_box yMax] + $gap}] }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set reach [ord::microns_to_dbu 50.0]
set sram_inputs 0
set sram_outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    set far 0
    set driven_by_tie 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[string match "*conb*" [[[$other getInst] getMaster] getName]]} { set driven_by_tie 1 }
      lassign [$other getAvgXY] found other_x other_y
      set far [expr {max($far, abs($other_x - $x) + abs($other_y - $y))}]
    }
    if {$far <= $reach || $driven_by_tie} continue
    set location [sram_pin_location $macro_box $x $y]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_4 -location $location \
        -buffer_name sram_input
      incr sram_inputs
    } elseif {[$iterm isOutputSignal]} {
      insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -location $location \
        -buffer_name sram_output
      incr sram_outputs
    }
  }
}
puts "SRAM pin buffers: $sram_inputs inputs, $sram_outputs outputs"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect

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

# The gcell row on a macro's north or south edge can be crossed only at the
# macro's own pins. Nets that ran along it and turned out of it overflowed
# the route once the SRAM pin buffers stood above the pins, by 4 with the
# row's horizontal layers held at 0.9, so they are closed along the macro
# and a net enters the row only to reach a pin in it.
set gcell [ord::microns_to_dbu 6.9]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach edge [list [$box yMin] [$box yMax]] {
    set row_bottom [expr {$gcell * ($edge / $gcell)}]
    set region [lmap value [list [$box xMin] $row_bottom [$box xMax] [expr {$row_bottom + $gcell}]] {
      ord::dbu_to_microns $value
    }]
    foreach layer {met1 met3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}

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

# ANTENNAS BEFORE REPAIR
# Diodes put in after the last repair add load that it never saw, and on
# the earlier runs they pushed nets back over the slew limit. The diodes go
# in on the first global route, and the design is routed again with them,
# so that repair sees their load. The jumpers of this round are lost to the
# next route, and a last round after repair puts back what is still needed.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
global_connect
set overflow [route_and_count $build_dir/5_1_congestion_diodes.rpt]

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
timing_figures $build_dir/5_1_before_repair.rpt

# The repaired cells are legalized and the whole design is routed again.
# An incremental route after repair left one overflow on placement run 5,
# and the detailed router refuses congested guides (DRT-0352), so only the
# last route must fit. The routed database of run 5 had 1,343 pins over the
# slew limit at ss that the global-route estimate did not show, so repair
# keeps a fifth of each limit free.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect
set overflow [route_and_count $build_dir/5_1_congestion_after_repair.rpt]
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
# Jumpers, and diodes where a net still needs one after repair
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_2]]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $build_dir/5_1_antenna.rpt
set diodes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_2]]
puts "antenna diodes: $diodes_before before the last round, $diodes after"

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
