source flow/setup.tcl
source flow/post_cts.tcl
source flow/routed_timing.tcl
source flow/eco_nets.tcl
source flow/clock_sinks.tcl

# CLOCK TRIM ON THE ROUTED ECO
# The ECO's clock split and balance are judged on the route's extraction for
# the nets that they leave alone and on the placement estimate for the rest,
# and every wire is drawn again after them. On trial eco_19 (S6) the tree
# nets that cross the SRAM row through the channels between the macros came
# out with up to 2.2 kohm on met1 and met2, where the estimate had 0.3, and
# single stages moved by up to 0.35 ns: the arrivals at ss ended 0.23 ns
# earlier to 0.28 ns later than the ECO had seen them, and the skew at ss
# was 0.74 ns on rx_clk and 0.90 on tx_clk against 0.6. This stage starts
# from the routed, extracted ECO, where the arrivals are those of sign-off,
# and makes only local changes whose effect it measures as it goes:
# - a group of clock pins over the slew trigger gets a clkbuf_16 among them,
#   which drives them alone;
# - the loads of each tree driver whose earliest sink is more than the goal
#   before its domain's latest sink are moved to a clkbuf_16 beside the
#   driver, with delay cells ahead of it if one cell is not enough, as long
#   as the driver's latest sink stays no later than the domain's latest.
# The wires of the nets that lose pins are drawn again; the tree's other
# nets keep theirs and gain at most one pin beside an old one.
load_stage $build_dir/5_3_eco.odb
set block [ord::get_db_block]
estimate_parasitics -placement
read_extracted_timing $build_dir/5_3_eco

# The hold sessions after this one read the ECO's extraction for every net
# that is as it was here, and estimate the rest.
write_net_signatures $build_dir/5_4_trim_nets.txt
# The route after them keeps the wire of every net whose pins, their cells
# and the cells' places are as they are here.
write_net_signatures $build_dir/5_4_trim_wires.txt 1

set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# As in the ECO, the trunks' rule is set aside around the incremental route.
set trunk_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  lappend trunk_rules $net $rule
  $net setNonDefaultRule NULL
}
global_route -start_incremental

set slow_scene [sta::find_scene slow]
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

# Every load of a net: the clock pins, the tree's dummy loads, the buffers
# below and the antenna diodes, which all move with a new driver.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $loads
}

# Every net that an edit here touches gets its placement estimate at once,
# since the extraction that was read holds only for the nets as they were.
proc estimate_nets {names} {
  foreach name $names {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

# Querying one arrival brings the arrivals up to date as far as that pin's
# level, which the path iterator below then reads.
proc clock_arrivals {pins clock_name} {
  get_property [lindex $pins 0] arrival_max_rise
  return [lmap pin $pins {late_clock_arrival $pin $clock_name}]
}

# insert_buffer may add a number to the names that it is given, so the new
# cell is found as the driver of its loads.
set trim_cells 0
proc trim_buffer {net_name load_pins cell x y} {
  global trim_cells
  insert_buffer -load_pins $load_pins -buffer_cell $cell -location [list $x $y] \
    -buffer_name clock_trim_$trim_cells -net_name clock_trim_net_$trim_cells
  incr trim_cells
  set new_net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
  set buffer [[$new_net getFirstOutput] getInst]
  if {![string match clock_trim_* [$buffer getName]]} {
    error "trim: no new cell drives [get_full_name [lindex $load_pins 0]]"
  }
  estimate_nets [list $net_name [$new_net getName]]
  return [$buffer getName]
}

# CLOCK PIN SLEW
# The sign-off limit is 150 ps at tt. At ss the same pins are about 1.58
# times slower (eco_19 S6: 240.4 ps at ss for 152.5 ps at tt), so the
# trigger here is 0.225 ns at ss. On S6 three pins were over at tt: one on
# a split copy whose input carried 0.57 ns of slew, two at the far end of a
# match-hold branch.
set slew_trigger 0.225e-9
set slow_groups [dict create]
foreach pin [all_registers -clock_pins] {
  if {[pin_slew $pin] <= $slew_trigger} continue
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[[$db_pin getInst] getMaster] isBlock]} continue
  dict lappend slow_groups [[$db_pin getNet] getName] $pin
}
# The slow pins of one net are first gathered into clusters of pins within
# 100 um of the cluster's first pin, and each cluster gets its own buffer.
# On REL6 one buffer at the mean of three pins 530 um apart (an ECO split
# part, ordered along the net's longer side) left its far pin at 210 ps at
# tt once routed.
set cluster_reach 100.0
set slew_buffers 0
dict for {net_name pins} $slow_groups {
  set clusters {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) > $cluster_reach} continue
      lappend members [list $pin $x $y]
      lset clusters $index [list $seed_x $seed_y $members]
      set placed 1
      break
    }
    if {!$placed} {
      lappend clusters [list $x $y [list [list $pin $x $y]]]
    }
  }
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set cluster_pins [lmap member $members {lindex $member 0}]
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]] / [llength $members]}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]] / [llength $members]}]
    set worst [tcl::mathfunc::max {*}[lmap pin $cluster_pins {pin_slew $pin}]]
    trim_buffer $net_name $cluster_pins sky130_fd_sc_hd__clkbuf_16 $x $y
    incr slew_buffers
    puts "trim: clkbuf_16 at [format {%.0f %.0f} $x $y] for [llength $cluster_pins] pins of $net_name\
      ([format %.3f [expr {$worst * 1e9}]] ns at ss)"
  }
}
puts "trim: $slew_buffers clock buffers among slow pins"

# BALANCE
# The goal leaves 0.1 ns of the 0.6 ns limit to what the route and the
# repair below change. A group's delay is built from a clkbuf_16 that takes
# its driver's loads and, if that is not enough, up to three delay cells
# between the driver and it, each chosen from the list by what it is
# measured to add. An SRAM read clock pin (clk1) that is its driver's only
# sink keeps it, since a later read clock costs its read path the same; one
# that shares its driver with registers, which on this floorplan are the
# registers that its data reaches, moves with them.
set skew_goal 0.5
set tolerance 0.03
set delay_masters {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
foreach clock_name {rx_clk tx_clk axi_clk dux_clk} {
  set sinks [clock_tree_sinks $clock_name]
  set arrivals [lmap sink $sinks {lindex $sink 1}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set floor [expr {$latest - $skew_goal}]
  puts "trim: $clock_name [llength $sinks] sinks from [format %.3f $earliest] to [format %.3f $latest] ns at ss"
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [lindex $sink 2] $sink
  }
  set trimmed 0
  set cells 0
  set left {}
  dict for {driver group} $groups {
    set names [lmap sink $group {lindex $sink 0}]
    if {[lsearch -regexp $names {/clk1$}] >= 0 && [lsearch -regexp $names {/CLK$}] < 0} {
      lappend left "$driver (SRAM read clock alone)"
      continue
    }
    set inst [$block findInst $driver]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      lappend left "$driver (no cell)"
      continue
    }
    # Measured now, since a driver above may have been trimmed already
    set pins [get_pins $names]
    set first [clock_arrivals $pins $clock_name]
    set need [expr {$floor - [tcl::mathfunc::min {*}$first]}]
    if {$need <= $tolerance} continue
    set room [expr {$latest - [tcl::mathfunc::max {*}$first] - 0.01}]
    if {$room < 0.15} {
      lappend left "$driver (spread [format %.3f [expr {[tcl::mathfunc::max {*}$first] - [tcl::mathfunc::min {*}$first]}]] ns)"
      continue
    }
    set driver_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set net_name [$driver_net getName]
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    # The buffer that takes the loads, beside the driver
    set output_buffer [trim_buffer $net_name [net_loads $driver_net] sky130_fd_sc_hd__clkbuf_16 $x $y]
    incr cells
    set now [clock_arrivals $pins $clock_name]
    set added [expr {[tcl::mathfunc::min {*}$now] - [tcl::mathfunc::min {*}$first]}]
    # Delay cells ahead of it, each chosen to come nearest to the need
    set ahead 0
    while {$added < $need - $tolerance && $ahead < 3} {
      set feed_net [[[[$block findInst $output_buffer] findITerm A] getNet] getName]
      set delay_cell [trim_buffer $feed_net [get_pins $output_buffer/A] [lindex $delay_masters 0] $x $y]
      incr ahead
      incr cells
      set best ""
      set earliest_late ""
      foreach master $delay_masters {
        if {$master ne [[[$block findInst $delay_cell] getMaster] getName]} {
          replace_cell [get_cells $delay_cell] $master
          estimate_nets [list $feed_net [[[[$block findInst $delay_cell] findITerm X] getNet] getName]]
        }
        set trial [clock_arrivals $pins $clock_name]
        set trial_added [expr {[tcl::mathfunc::min {*}$trial] - [tcl::mathfunc::min {*}$first]}]
        set trial_late [tcl::mathfunc::max {*}$trial]
        if {$earliest_late eq "" || $trial_late < [lindex $earliest_late 1]} {
          set earliest_late [list $master $trial_late $trial_added]
        }
        if {$trial_late > $latest - 0.01} continue
        set score [expr {abs($trial_added - $need)}]
        if {$best eq "" || $score < [lindex $best 1]} { set best [list $master $score $trial_added] }
      }
      # Should every cell pass the latest sink, the shortest stays.
      if {$best eq ""} {
        set best [list [lindex $earliest_late 0] 0 [lindex $earliest_late 2]]
        lappend left "$driver (passes the latest sink by [format %.3f [expr {[lindex $earliest_late 1] - $latest}]] ns)"
      }
      if {[lindex $best 0] ne [[[$block findInst $delay_cell] getMaster] getName]} {
        replace_cell [get_cells $delay_cell] [lindex $best 0]
        estimate_nets [list $feed_net [[[[$block findInst $delay_cell] findITerm X] getNet] getName]]
      }
      set added [lindex $best 2]
      if {[lindex $best 1] == 0} break
    }
    set now [clock_arrivals $pins $clock_name]
    incr trimmed
    puts "trim: $clock_name $driver +[format %.3f $added] ns (need [format %.3f $need], room [format %.3f $room]),\
      [expr {$ahead + 1}] cells, now [format %.3f [tcl::mathfunc::min {*}$now]] to [format %.3f [tcl::mathfunc::max {*}$now]]"
  }
  set arrivals [lmap sink [clock_tree_sinks $clock_name] {lindex $sink 1}]
  puts "trim: $clock_name $trimmed drivers, $cells cells; tree sinks [format %.3f [tcl::mathfunc::min {*}$arrivals]]\
    to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns at ss (skew [format %.3f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]])"
  foreach entry $left {
    puts "trim: $clock_name left early: $entry"
  }
}
puts "trim: $trim_cells clock cells"

# REPAIR
# Later capture clocks take hold margin from the paths into them, and later
# launch clocks take setup margin from the paths out of them. The margins
# cover the new wires, which are estimated here.
repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.05 -repair_tns 100
puts "trim: worst setup [format %.3f [sta::worst_slack -max -corner slow]] ns at ss,\
  worst hold [format %.3f [sta::worst_slack -min -corner fast]] ns at ff"

# LEGALIZE THE NEW CELLS
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    continue
  }
  incr changed_cells
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
global_connect
puts "trim: $changed_cells cells new or resized"

set report $build_dir/5_4_congestion.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
if {[file exists $report]} {
  error "trim: the global route overflows, see $report"
}
foreach {net rule} $trunk_rules {
  $net setNonDefaultRule $rule
}
stage_done $build_dir/5_4_repair.odb
