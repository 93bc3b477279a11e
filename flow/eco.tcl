source flow/setup.tcl
source flow/post_cts.tcl
source flow/routed_timing.tcl
load_stage $build_dir/5_2_route.odb
set block [ord::get_db_block]
read_extracted_timing $build_dir/5_2_route

# The hold sessions after this one read the route's extraction for every net
# that is as it was here, and estimate the rest.
source flow/eco_nets.tcl
write_net_signatures $build_dir/5_3_route_nets.txt

# Every net that repair creates has no parasitics in this session, so a
# buffer sees no wire. A clkbuf_1 that repair put on a 2 mm wire cost an
# SRAM read path 2.1 ns once routed, so the weakest buffers are barred.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Without the router's incremental mode, repair crashed (signal 11) on its
# first buffering move.
# The route stage gives the trunks their double-width rule after global
# routing, because the global router drops the rule under congestion
# (GRT-0273). The incremental route here did the same to the trunks that the
# clock net split below changed, and then stopped in its maze routing
# (GRT-0183), so the rule is set aside until the incremental route is done.
set trunk_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  lappend trunk_rules $net $rule
  $net setNonDefaultRule NULL
}
global_route -start_incremental

# SRAM OUTPUTS
# The gcell row on a macro edge can be crossed only at the macro's pins, so
# global routing takes some output nets along the edge to a far crossing.
# dout1[3] of the first extract macro drove 62 fF of wire to a buffer 83 um
# away, against its 27.56 fF limit, and repair left it: a buffer put on a
# macro's output pin can only go where the resizer's placement finds room,
# which is not beside the pin. Each SRAM output over 80% of its limit gets a
# buffer here, placed in the first free row outside the macro at the pin.
# The wires are all drawn again after this stage: on eco_13 two outputs of
# forward macro 3 under the trigger of 80% came out at 32 fF, so the trigger
# is 60%.
set sram_outputs 0
set margin_limit [expr {0.6 * 0.02756}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] < 2} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    sta::redirect_string_begin
    report_net -digits 5 $net_name
    set net_report [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $net_report -> low high]} {
      error "eco: no capacitance in the report of $net_name"
    }
    set load [expr {$high eq "" ? $low : max($low, $high)}]
    if {$load <= $margin_limit} continue
    lassign [$iterm getAvgXY] found x y
    set gap [ord::microns_to_dbu 1.0]
    set height [ord::microns_to_dbu 2.72]
    set x [expr {$x - [ord::microns_to_dbu 1.38]}]
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
      set y [expr {[$macro_box yMin] - $gap - $height}]
    } else {
      set y [expr {[$macro_box yMax] + $gap}]
    }
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_output
    incr sram_outputs
    puts "eco: buffer at [get_full_name $pin], [format %.1f [expr {$load * 1e3}]] fF"
  }
}
puts "eco: $sram_outputs SRAM output buffers"

# SRAM ADDRESS PINS
# The flow repairs the address and mask pins to 0.5 ns on estimated wires,
# and on the routed wires 23 of 168 came out over it at ss (0.82 ns worst).
# Each one over 0.25 ns here gets a buffer just outside the macro edge: with
# 0.4 ns as the trigger (eco_15), the 52 pins buffered came to 0.04 to
# 0.26 ns, but 4 others went from under 0.4 ns here to 0.52 to 0.60 ns
# once every wire was drawn again.
set sram_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[} $name] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/$name]
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew <= 0.25e-9} continue
    lassign [$iterm getAvgXY] found x y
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
    insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_input
    incr sram_inputs
    puts "eco: buffer at [get_full_name $pin], [format %.3f [expr {$slew * 1e9}]] ns"
  }
}
puts "eco: $sram_inputs SRAM address buffers"

# CLOCK NET SPLIT
# On the route's extraction at ss, 101 of the tree's nets have a driver slew
# over 0.22 ns, the worst 0.65 ns (clknet_6_25_0_rx_clock_regs, 0.43 pF on 8
# leaf buffers), and the late sinks of every domain hang below them: the
# latest tx_clk sink sat behind two of them, 0.38 and 0.31 pF, whose stage
# delays were 0.59 and 0.72 ns against 0.3 ns for the stages beside them.
# A clkbuf_16's delay there is almost all its drive resistance times its
# load, since 500 um of met3 adds only a few picoseconds of its own. So each
# such net of the tree builder's buffers, and each whose clock pins are over
# the 0.22 ns of the next section, is split: its loads, ordered along the
# longer side of their box, are cut into equal groups of at most about
# 0.2 pF each, and every group but the first gets a copy of the driver
# beside it, fed from the same net. The copy adds one pin and no long wire
# to the level above, and no stage below, unlike a buffer among the pins
# (eco_16: such buffers put 16 axi_clk sinks 0.9 ns after the earliest).
# The trunks are split as well; their rule is set aside here (above), and
# a copy's net is routed at the default width, whose resistance adds a few
# picoseconds on these lengths.
set split_cap 0.2e-12
set slow_scene [sta::find_scene slow]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match clkbuf_* [$driver_inst getName]] || [[$driver_inst getMaster] isBlock]} continue
  set sta_net [get_nets [$net getName]]
  set load [expr {[$sta_net wire_capacitance $slow_scene max] + [$sta_net pin_capacitance $slow_scene max]}]
  set driver_pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
  set vertex [lindex [$driver_pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    set pin_vertex [lindex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
    set slew [expr {max($slew, [$pin_vertex slew rise max], [$pin_vertex slew fall max])}]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {$slew <= 0.22e-9 || [llength $loads] < 2} continue
  set parts [expr {max(2, int(ceil($load / $split_cap)))}]
  set parts [expr {min($parts, [llength $loads])}]
  lappend split_nets [list $net $parts $loads $load $slew]
}
set clock_splits 0
foreach entry $split_nets {
  lassign $entry net parts loads load slew
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set count [llength $loads]
  lassign [$driver_inst getLocation] driver_x driver_y
  for {set part 1} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set copy [odb::dbInst_create $block [$driver_inst getMaster] clock_split_$clock_splits]
    $copy setLocation $driver_x $driver_y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block clock_split_net_$clock_splits]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    foreach load_entry [lrange $loads $first $last] {
      set iterm [lindex $load_entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr clock_splits
  }
  puts "eco: clock net [$net getName] split in $parts ([format %.3f [expr {$load * 1e12}]] pF, slew [format %.3f [expr {$slew * 1e9}]] ns, $count loads)"
}
puts "eco: [llength $split_nets] clock nets split, $clock_splits driver copies"

# Each split net still carries the route's extraction of its old wire to all
# of its pins, and each new net has no wire, so the slow pins below and the
# repair would be judged on neither. As in the hold sessions, every net that
# the ECO has changed so far gets the placement estimate, and the rest keep
# the route's extraction.
set changed [changed_nets $build_dir/5_3_route_nets.txt]
set split_names $build_dir/5_3_split_nets.txt
set channel [open $split_names w]
puts $channel [join $changed \n]
close $channel
foreach extraction {slow fast} {
  puts [exec python3 flow/spef_filter.py $build_dir/5_2_route_$extraction.spef $split_names $build_dir/5_3_split_$extraction.spef]
}
estimate_parasitics -placement
foreach extraction {slow fast} {
  read_spef -corner $extraction $build_dir/5_3_split_$extraction.spef
  file delete $build_dir/5_3_split_$extraction.spef
}
puts "eco: [estimate_changed_nets $changed] nets estimated from placement"

# CLOCK PIN SLEW
# A few clock pins hang on long wires: the capture controllers' registers on
# the clock port nets, the read clocks of forward macros 0 and 1 on a leaf
# 700 um away, and gated branches spread over 500 um. Each group of slow
# pins within 100 um of one another gets a clock buffer among them. The
# threshold at ss stands for 150 ps at tt, which is about 1.7 times less.
# A buffer at a macro's read clock made it 0.38 ns later and its read path
# missed setup, so a macro pin gets a copy of its leaf buffer instead,
# placed beside the leaf and fed from the same net. A copy placed at the pin
# hung 700 um of wire on the tree's level above and slowed it. With the
# split above, a buffer among the pins of a tree net put the one register
# behind it 0.15 ns after the rest of tx_clk (trial S5), so every group on
# a net of the tree builder's buffers gets such a copy; only the capture
# controllers' registers on the port nets get a buffer among them.
puts "eco: worst setup slack [format %.3f [sta::worst_slack -max -corner slow]] ns at ss"
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
  if {$slew <= 0.22e-9} continue
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] found x y
  dict lappend slow_pins [[$db_pin getNet] getName] [list [get_full_name $pin] $x $y]
}
set clock_buffers 0
set driver_copies {}
dict for {net pins} $slow_pins {
  while {[llength $pins] > 0} {
    lassign [lindex $pins 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $pins {
      lassign $entry name x y
      if {abs($x - $first_x) + abs($y - $first_y) <= 100000} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set pins $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [ord::dbu_to_microns [expr {round($sum_x / [llength $group])}]]
    set y [ord::dbu_to_microns [expr {round($sum_y / [llength $group])}]]
    set macro_pins {}
    set driver_name [[[[$block findNet $net] getFirstOutput] getInst] getName]
    set tree_driver [expr {[string match clkbuf_* $driver_name] || [string match clock_split_* $driver_name]}]
    foreach entry $group {
      set db_pin [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]
      if {$tree_driver || [[[$db_pin getInst] getMaster] isBlock]} { lappend macro_pins [lindex $entry 0] }
    }
    if {[llength $macro_pins] > 0} {
      lappend driver_copies [list $net $macro_pins]
      continue
    }
    insert_buffer -load_pins [get_pins [lmap entry $group { lindex $entry 0 }]] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list $x $y] -buffer_name clock_slew
    incr clock_buffers
    puts "eco: clock buffer at [format {%.0f %.0f} $x $y] for [llength $group] pins of $net"
  }
}
# The copies are made after every buffer: a buffer inserted after a copy
# stopped with EST-0104 (inconsistent parasitics state, trial S6).
foreach entry $driver_copies {
  lassign $entry net macro_pins
  set driver [[[$block findNet $net] getFirstOutput] getInst]
  set input_net [[$driver findITerm A] getNet]
  set box [$driver getBBox]
  set copy [odb::dbInst_create $block [$driver getMaster] clock_copy_$clock_buffers]
  $copy setLocation [$box xMin] [$box yMin]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block clock_copy_net_$clock_buffers]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm X] connect $copy_net
  foreach name $macro_pins {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    $pin disconnect
    $pin connect $copy_net
  }
  # Edited here rather than by the resizer, these nets get their estimate
  # at once: left without it, the next buffer insertion stopped with
  # EST-0104 (inconsistent parasitics state, trial S6).
  foreach edited [list $input_net [$block findNet $net] $copy_net] {
    est::estimate_parasitic_net [sta::find_net [$edited getName]]
  }
  incr clock_buffers
  puts "eco: copy of [$driver getName] beside it for $macro_pins"
}
puts "eco: $clock_buffers clock buffers"

# CLOCK BALANCE
# On eco_16's final database at ss the registers behind the axi_clk clock
# gates arrived 0.2 to 0.9 ns after the ungated tree's (4.18 to 4.32 ns),
# those behind the tx_clk gates up to 0.6 ns after the ungated tree's
# earliest, and rx_clk's leaf groups spread from 5.21 to 6.05 ns. The split
# above speeds up the slow branches; what remains is moved later, where it
# hangs on the tree, and nothing is moved earlier, so the latest arrival
# stays where it is:
# - a domain's ungated tree gets delay cells at its first buffer until its
#   earliest and latest sinks are no earlier than the gated ones' (moved by
#   the smaller of the two gaps);
# - a leaf driver whose earliest register is more than 0.45 ns before the
#   domain's latest sink gets up to four clkbuf_4 at its input, as many as
#   bring it within that without passing the latest sink, counted from what
#   one such cell adds, measured on the first driver. A driver of an SRAM
#   clock pin is left as it is, since a later read clock costs the read path
#   its margin.
# Each cell sits beside the pin it drives, so its output wire is a stub.
source flow/clock_sinks.tcl

proc clock_delay_cell {load_pin cell} {
  set db_pin [sta::sta_to_db_pin [get_pins $load_pin]]
  lassign [$db_pin getAvgXY] found x y
  insert_buffer -load_pins [get_pins $load_pin] -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_balance
}

set balance_cells 0
foreach {clock_name regs_root} {
  rx_clk clkbuf_0_rx_clock_regs
  tx_clk clkbuf_0_tx_clock_regs
  axi_clk clkbuf_0_axi_clock_regs
} {
  if {[$block findInst $regs_root] eq "NULL"} {
    error "eco: no first buffer $regs_root of the ungated $clock_name tree"
  }
  for {set step 0} {$step < 6} {incr step} {
    set ungated {}
    set gated {}
    foreach sink [clock_tree_sinks $clock_name] {
      if {[lindex $sink 3] eq ""} { lappend ungated [lindex $sink 1] } else { lappend gated [lindex $sink 1] }
    }
    if {[llength $gated] == 0 || [llength $ungated] == 0} break
    set shift [expr {min([tcl::mathfunc::max {*}$gated] - [tcl::mathfunc::max {*}$ungated],
                         [tcl::mathfunc::min {*}$gated] - [tcl::mathfunc::min {*}$ungated])}]
    puts "eco: $clock_name ungated tree [format %.3f $shift] ns before the gated sinks"
    if {$shift < 0.15} break
    set cell [expr {$shift > 0.6 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_4"}]
    clock_delay_cell $regs_root/A $cell
    incr balance_cells
  }
}

set skew_goal 0.45
foreach clock_name {rx_clk tx_clk axi_clk dux_clk} {
  set sinks [clock_tree_sinks $clock_name]
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  set floor [expr {$latest - $skew_goal}]
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [lindex $sink 2] $sink
  }
  set candidates {}
  dict for {driver group} $groups {
    if {[lsearch -exact -index 4 $group 1] >= 0} continue
    set inst [$block findInst $driver]
    if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![regexp {clkbuf|clkdlybuf} [[$inst getMaster] getName]]} continue
    set arrivals [lmap sink $group {lindex $sink 1}]
    set lag [expr {$floor - [tcl::mathfunc::min {*}$arrivals]}]
    set room [expr {$latest - [tcl::mathfunc::max {*}$arrivals]}]
    if {$lag < 0.1 || $room < 0.1} continue
    lappend candidates [list $driver $lag $room [lmap sink $group {lindex $sink 0}]]
  }
  if {[llength $candidates] == 0} {
    puts "eco: $clock_name latest sink [format %.3f $latest] ns, no leaf driver early"
    continue
  }
  # What one cell ahead of a leaf driver adds is measured on the first one
  # (it is less than the cell's own delay, since the driver then sees the
  # cell's sharp edge in place of the slow edge of its net).
  lassign [lindex $candidates 0] driver lag room pins
  set first_arrival [tcl::mathfunc::min {*}[lmap pin $pins {late_clock_arrival [get_pins $pin] $clock_name}]]
  clock_delay_cell $driver/A sky130_fd_sc_hd__clkbuf_4
  incr balance_cells
  sta::worst_slack -max
  set step [expr {[tcl::mathfunc::min {*}[lmap pin $pins {late_clock_arrival [get_pins $pin] $clock_name}]] - $first_arrival}]
  puts "eco: $clock_name one delay cell ahead of $driver adds [format %.3f $step] ns"
  if {$step < 0.05} {
    error "eco: a delay cell ahead of $driver added [format %.3f $step] ns"
  }
  set delayed 1
  set first 1
  foreach candidate $candidates {
    lassign $candidate driver lag room pins
    if {$first} {
      set lag [expr {$lag - $step}]
      set room [expr {$room - $step}]
      set first 0
    }
    set cells [expr {min(int(round($lag / $step)), int(floor($room / $step)), 4)}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      clock_delay_cell $driver/A sky130_fd_sc_hd__clkbuf_4
      incr balance_cells
      incr delayed
    }
  }
  set arrivals [lmap sink [clock_tree_sinks $clock_name] {lindex $sink 1}]
  puts "eco: $clock_name $delayed delay cells at [llength $candidates] leaf drivers; tree sinks\
    [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns (latest before [format %.3f $latest])"
}
puts "eco: $balance_cells clock balance cells"

# REPAIR
# Slew and capacitance first: the diodes and detours of the route put 1,343
# pins over the slew limit at ss on placement run 5. Only new and resized
# cells may move. The antenna rounds below add diodes after this repair,
# and without a margin they put 95 pins back over the limit, so repair
# leaves half the slew limit free. The setup and hold margins cover the
# missing wire on the changed nets.
repair_design -slew_margin 50 -cap_margin 20
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100

# CLOCK ENTRY BUFFERS
# Repair buffers long wires with the data buffers it has, clock wires ahead
# of the trees too. On eco_15 a buf_4 on the scan_clk wire to the dux clock
# mux drove 270 fF at 1.16 ns slew at ss, and the wire drawn again by the
# route below moved its delay by 0.3 ns, which broke a capture hold check
# (scan_in[7], -0.154 ns) that the hold sessions had seen met. Every data
# buffer between a clock port and the first cell that is not a buffer becomes
# a clkbuf_16, so that no weak cell drives a long clock wire there.
set clock_ports {rx_clk tx_clk axi_clk dux_clk scan_clk}
set entry_nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no clock port $port" }
  lappend entry_nets [$bterm getNet]
}
set entry_buffers 0
set visited [dict create]
while {[llength $entry_nets] > 0} {
  set net [lindex $entry_nets 0]
  set entry_nets [lrange $entry_nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master]} continue
    if {[dict exists $visited [$inst getName]]} continue
    dict set visited [$inst getName] 1
    if {[regexp {^sky130_fd_sc_hd__buf_[0-9]+$} $master]} {
      replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_16
      incr entry_buffers
      puts "eco: [$inst getName] $master made a clkbuf_16"
    }
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} { lappend entry_nets [$output getNet] }
  }
}
puts "eco: $entry_buffers clock entry buffers resized"

# LONG WIRES BEHIND WEAK DRIVERS
# Repair meets slew on a long wire with a buf_6 about every millimetre, and
# such a wire on met3 into one flop pin broke the antenna rule with 25 to
# 37 diodes at the pin after three rounds (eco_16: net13944 and net16135).
# Every net whose sinks lie more than 800 um from a driver weaker than an _8
# cell gets a buf_6 halfway to those sinks, so that no single wire there
# is longer than about half of it.
set long_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master isBlock] || [regexp {_(8|12|16)$} [$driver_master getName]]} continue
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[sta::is_clock $driver_pin]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set far_x 0
  set far_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 500000} continue
    lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set far_x [expr {$far_x + $x}]
    set far_y [expr {$far_y + $y}]
  }
  if {[llength $far] == 0} continue
  set far_x [expr {$far_x / [llength $far]}]
  set far_y [expr {$far_y / [llength $far]}]
  if {abs($far_x - $driver_x) + abs($far_y - $driver_y) <= 800000} continue
  set x [ord::dbu_to_microns [expr {round(($driver_x + $far_x) / 2.0)}]]
  set y [ord::dbu_to_microns [expr {round(($driver_y + $far_y) / 2.0)}]]
  lappend long_wires [list $far $x $y [$net getName]]
}
foreach entry $long_wires {
  lassign $entry far x y net_name
  insert_buffer -load_pins $far -buffer_cell sky130_fd_sc_hd__buf_6 -location [list $x $y] -buffer_name long_wire
  puts "eco: long wire $net_name split at $x $y for [llength $far] pins"
}
puts "eco: [llength $long_wires] long wires split"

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

puts "eco: [llength $changed] cells new or resized"
set report $build_dir/5_3_congestion.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
if {[file exists $report]} {
  error "eco: the global route overflows, see $report"
}
foreach {net rule} $trunk_rules {
  $net setNonDefaultRule $rule
}
puts "eco: [expr {[llength $trunk_rules] / 2}] trunk rules set again"
stage_done $build_dir/5_3_repair.odb
