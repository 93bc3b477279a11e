source flow/setup.tcl
load_stage $build_dir/3_2_detail_place.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own. Their clock
# pins are taken off before the tree is built and hung on the nearest leaf
# afterwards, so they arrive with the registers around them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# FUNCTIONAL CLOCK PATHS
# With test_mode free the timer also follows each clock through its capture
# gate to the test input of the mux, and the builder balances against that
# path. The tree is built for the functional mode alone.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# PORT BUFFERS
# Every input, the clocks too, is driven by a buf_2 from outside, which took
# 1.1 ns at ss to drive the rx_clk net to its controller. A clock buffer at
# each clock pin takes that load. It is a clkbuf_16, because the port nets
# of rx_clk and tx_clk run 1.2 to 1.3 mm to the controller's mux, where a
# clkbuf_8 left 0.61 and 0.67 ns of slew at ss on build D10 and every sink
# of the two domains about 0.25 ns later.
proc buffer_net {net cell x y name} {
  set block [ord::get_db_block]
  set driven [$block findNet $net]
  insert_buffer -net $net -buffer_cell $cell -location [list $x $y] -buffer_name $name
  # The tool appends a number to the name, so the buffer is found on the net.
  foreach iterm [$driven getITerms] {
    if {[string match "${name}*" [[$iterm getInst] getName]]} {
      return [[[[$iterm getInst] findITerm X] getNet] getName]
    }
  }
  error "no buffer $name on $net"
}

set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
foreach port {rx_clk tx_clk axi_clk dux_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set y [expr {min(max($y, 15.0), $core_top - 15.0)}]
  buffer_net $port sky130_fd_sc_hd__clkbuf_16 $x $y ${port}_input
}

# TREES
# The builder gets the root nets and the gated nets only. Left to find the
# nets itself, it balanced the clock gates' trees against the controllers'
# registers with chains of up to 17 buffers, and rx_clk reached 7.1 ns.
set gates {}
foreach inst [$block getInsts] {
  if {[string match "*dlclkp*" [[$inst getMaster] getName]] && ![string match "u_??_occ.*" [$inst getName]]} {
    lappend gates $inst
  }
}
set clock_nets {rx_clock tx_clock axi_clock dux_clock}
foreach gate $gates { lappend clock_nets [[[$gate findITerm GCLK] getNet] getName] }

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
  -clk_nets $clock_nets \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# ROOT BUFFERS
# The builder moves each clock mux to the middle of its sinks, so the
# controller sits mid-domain and the port buffer drives the wire from the
# pin. A mux2_4 then took 1.3 ns at ss to drive the first level of its tree,
# so a clkbuf_16 beside it takes that load.
foreach {net mux} {
  rx_clock u_rx_occ.u_test_mux.u_cell
  tx_clock u_tx_occ.u_test_mux.u_cell
  axi_clock u_axi_clk_mux.u_cell
  dux_clock u_dux_clk_mux.u_cell
} {
  lassign [[$block findInst $mux] getLocation] x y
  buffer_net [[[[$block findInst $mux] findITerm X] getNet] getName] sky130_fd_sc_hd__clkbuf_16 \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] ${net}_root
}

# GATED TREES OFF THE ROOT
# The root net feeds the first buffer of the ungated tree (clkbuf_regs_*)
# beside the root and the first buffer of the gated trees, which sits among
# the clock gates in the control block. On tx_clk that buffer was 1.3 mm
# from the root on build D10, and its wire put 0.46 ns of slew on the root
# net at ss and about 0.5 ns on every ungated sink. A clkbuf_16 beside the root now drives
# the gated trees alone, and the gates' delay cells below make up for it.
# axi_clk is left as it is, because its gated registers already arrive
# after its ungated ones, and dux_clk has no gate.
foreach net_name {rx_clock tx_clock} {
  set net [$block findNet $net_name]
  set ungated 0
  set gated_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match "clkbuf_regs_*" $name]} {
      incr ungated
    } else {
      lappend gated_loads [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  if {$ungated == 0 || [llength $gated_loads] == 0} continue
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  insert_buffer -load_pins $gated_loads -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_gated_${net_name}
  puts "$net_name: [llength $gated_loads] gated tree loads behind their own buffer"
}

# Nearest leaf buffer of the pin's own tree. Where a net also feeds clock
# gates, the builder gives its registers a tree of their own (NET_regs).
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_leaf_*_$root" $name] && ![string match "clkbuf_leaf_*_${root}_regs" $name]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_net [[$best findITerm X] getNet]
  $iterm connect $leaf_net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf_net getName],\
    [format %.0f [expr {$best_distance / 1000.0}]] um from its buffer"
}

source flow/clock_report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cells ahead of a load pin until the sinks behind it arrive within
# 0.15 ns of a target at the slow corner. Each cell is the one of the list
# that leaves the sinks nearest the target. A fixed choice (a
# clkdlybuf4s50_2 of about 1.05 ns at ss whenever the sinks were over
# 0.5 ns early) left tx_clk's copy gate 0.25 ns after the domain's mean on
# build D10 and made its registers the latest of the domain.
set delay_masters {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
proc delay_to {load_pin sinks target} {
  global delay_masters
  set inst [[ord::get_db_block] findInst [string range $load_pin 0 [string last / $load_pin]-1]]
  set location [$inst getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  for {set step 0} {$step < 12} {incr step} {
    set lag [expr {$target - [mean_arrival_of $sinks]}]
    puts "$load_pin: sinks [format %.3f $lag] ns early"
    if {$lag < 0.15} return
    insert_buffer -load_pins [get_pins $load_pin] -buffer_cell [lindex $delay_masters 0] -location [list $x $y] \
      -buffer_name clock_delay
    set delay_cell [[[[sta::sta_to_db_pin [get_pins $load_pin]] getNet] getFirstOutput] getInst]
    set best ""
    foreach master $delay_masters {
      if {$master ne [[$delay_cell getMaster] getName]} {
        replace_cell [get_cells [$delay_cell getName]] $master
      }
      estimate_parasitics -placement
      set miss [expr {abs($target - [mean_arrival_of $sinks])}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $master $miss]
      }
    }
    if {[lindex $best 0] ne [[$delay_cell getMaster] getName]} {
      replace_cell [get_cells [$delay_cell getName]] [lindex $best 0]
      estimate_parasitics -placement
    }
    puts "$load_pin: [$delay_cell getName] [lindex $best 0], [format %.3f [lindex $best 1]] ns from the target"
  }
}

# STRAY SINKS
# The builder hangs the odd register straight on a branch net of its tree,
# three or four levels above the leaves (a tx_clk synchronizer arrived at
# 3.90 ns against 4.19 to 4.71 ns for the rest). Each gets its own delay.
# Those are the registers on a net that also feeds the builder's own
# buffers (clkbuf_*). Its dummy loads (clkload) stay as they are.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match "clkbuf_*" [[$iterm getInst] getName]]} {
      incr buffers
    } elseif {![$master isBlock] && ![string match "clkload*" [[$iterm getInst] getName]]} {
      lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} continue
  foreach pin $registers {
    set clock [get_name [get_property [get_pins $pin] clocks]]
    if {![info exists domain_mean($clock)]} {
      set domain_mean($clock) [mean_arrival $clock]
    }
    delay_to $pin [list $pin] $domain_mean($clock)
  }
}

# GATED BRANCHES
# A gate hangs on a leaf of its parent tree, and the builder gives its
# registers a tree of their own with no regard to the parent's depth. Each
# gate's clock pin gets delay cells until its registers arrive with the rest.
foreach gate $gates {
  set clock [get_name [get_property [get_pins [$gate getName]/CLK] clocks]]
  delay_to [$gate getName]/CLK [tree_sinks [[$gate findITerm GCLK] getNet]] [mean_arrival $clock]
}

# AXI_CLK AGAINST TX_CLK
# axi_clk and tx_clk come from one source with rising edges aligned and
# exchange data as synchronous paths, but the axi_clk tree has a fifth of
# the sinks. Delay cells at its mux bring its mean arrival up to tx_clk's.
delay_to u_axi_clk_mux.u_cell/A0 [tree_sinks [[[$block findInst u_axi_clk_mux.u_cell] findITerm X] getNet]] \
  [mean_arrival tx_clk]

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

stage_done $build_dir/4_1_cts.odb

# CLOCK REPORT
estimate_parasitics -placement
clock_report $build_dir/4_1_clock.rpt
