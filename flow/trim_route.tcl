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
# Rounds of diodes, each followed by a detailed route, until no net breaks
# the rule. On REL10 three rounds left one net (net13783, 13,845 against
# 13,233 on met3, after 11 diodes in the third round), which sign-off
# failed, so the stage now goes on for up to six rounds and stops if a net
# is still over.
for {set round 0} {$round < 6} {incr round} {
  if {![check_antennas -report_file $build_dir/5_4_antenna.rpt]} break
  repair_antennas_routed
  global_connect
  detailed_route -output_drc $build_dir/5_4_route_drc.rpt -verbose 1
}
if {[check_antennas -report_file $build_dir/5_4_antenna.rpt]} {
  error "trim_route: antenna violations after $round rounds, see $build_dir/5_4_antenna.rpt"
}

# OPEN WIRES
# The stage stops on a wire too short to join its pins (flow/wire_check.tcl).
# The check does not find every open, which LVS at sign-off does.
source flow/wire_check.tcl
set short_wires [short_wires $block]
if {[llength $short_wires] > 0} {
  error "trim_route: [llength $short_wires] wires shorter than their pins' span: [lrange $short_wires 0 9]"
}
puts "trim_route: no wire shorter than its pins' span"

stage_done $build_dir/5_4_trim.odb
