source flow/setup.tcl
source flow/eco_nets.tcl
load_stage $build_dir/5_4_hold_shift_ss.odb
set block [ord::get_db_block]

# ROUTE THE CHANGED NETS
# Unlike the ECO's route, which draws every wire again, the clock trim keeps
# the wires of the tree's nets that it left alone, so that their extraction
# still holds. The nets whose pins, their cells or the cells' places differ
# from the routed ECO have lost their wires with the edits. On trial T1 the
# detailed router then stopped with DRT-1231 (no access point) at the reset
# pin of a register whose clock net alone had changed, so every signal net
# of a cell on a changed net is drawn again too, apart from the nets of the
# SRAMs and of the tree's drivers, whose other nets are trunks.
set changed [changed_nets $build_dir/5_4_trim_wires.txt 1]
set redraw [dict create]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set redraw $name 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {clkbuf|clkdlybuf|clock_} [$inst getName]]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
      dict set redraw [$other_net getName] 1
    }
  }
}
# On trial T1 the incremental detailed route kept the trunks' wires but cut
# 18 of their 36 nets short where it ripped them up (rx_clock, 666 um of
# wire to a buffer 500 um away, came out with 125 um), so the trunks, whose
# rule is double width and spacing, are drawn again whole on their guides.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { dict set redraw [$net getName] 1 }
}
set destroyed 0
foreach name [dict keys $redraw] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "trim_route: [llength $changed] nets changed, [dict size $redraw] to draw again, $destroyed wires taken off"
detailed_route -output_drc $build_dir/5_4_route_drc.rpt -verbose 1

# ANTENNAS
# As in the ECO's route: up to three rounds of diodes, each followed by a
# detailed route.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $build_dir/5_4_antenna.rpt]} break
  repair_antennas sky130_fd_sc_hd__diode_2
  global_connect
  detailed_route -output_drc $build_dir/5_4_route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/5_4_antenna.rpt

# OPEN WIRES
# A wire shorter than the half perimeter of its pins' centres, by more than
# 10 um and a tenth, cannot join them all (a wire ends at a pin's edge, so
# short nets come out a few microns under it). The check stops the stage on
# such a net; it does not find every open, which LVS at sign-off does.
set decoder [odb::dbWireDecoder]
set short_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  $decoder begin [$net getWire]
  set length 0
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  if {$span - $length > max(10000, 0.1 * $span)} {
    lappend short_wires "[$net getName] ([ord::dbu_to_microns $length] um for [ord::dbu_to_microns $span] um)"
  }
}
if {[llength $short_wires] > 0} {
  error "trim_route: [llength $short_wires] wires shorter than their pins' span: [lrange $short_wires 0 9]"
}
puts "trim_route: no wire shorter than its pins' span"

stage_done $build_dir/5_4_trim.odb
