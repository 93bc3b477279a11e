# Reading a stage after the tree is built. The SDC is read again with the
# tree in place, so that its port budgets count from the mean arrival at the
# registers. test_mode is held at 0 because with it free the timer also
# follows each clock through its capture gate to the test input of the clock
# mux, which added 1.7 ns of false skew to every rx_clk path.
proc load_clocked_stage {odb parasitics} {
  load_stage $odb
  set_case_analysis 0 [get_ports test_mode]
  set_propagated_clock [all_clocks]
  estimate_parasitics $parasitics
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

proc timing_figures {path} {
  set channel [open $path w]
  foreach {name value} [list \
    setup_wns_slow_ns [sta::worst_slack -max -corner slow] \
    setup_tns_slow_ns [sta::total_negative_slack -max -corner slow] \
    setup_wns_fast_ns [sta::worst_slack -max -corner fast] \
    hold_wns_slow_ns [sta::worst_slack -min -corner slow] \
    hold_wns_fast_ns [sta::worst_slack -min -corner fast] \
    hold_tns_fast_ns [sta::total_negative_slack -min -corner fast]] {
    set line [format "%-20s %8.3f" $name $value]
    puts $channel $line
    puts "timing: $line"
  }
  close $channel
}
