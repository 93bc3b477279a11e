source flow/setup.tcl

# One session for each mode, with the SDC's case analysis as written, so that
# the figures are those of the mode and not of the flow's merged view.
set mode $::env(SIGNOFF_MODE)
set odb $::env(TIMING_DB)
read_db $odb
source $platform_dir/setRC.tcl

# A routed stage is read with the tree built and its extracted parasitics,
# a placed one with the placement estimate. The parasitics go first, as in
# sign-off; with both corners loaded, the SDC's reference register for the
# port budgets is one for both corners, where sign-off picks one a corner.
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef -corner slow $::env(TIMING_SPEF)_slow.spef
  read_spef -corner fast $::env(TIMING_SPEF)_fast.spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set prefix $::env(TIMING_SPEF)_
} else {
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  set prefix $build_dir/
}

set report [open ${prefix}timing_$mode.rpt w]
foreach {figure value} [list \
    setup_wns_slow_ns [sta::worst_slack -max -corner slow] \
    setup_tns_slow_ns [sta::total_negative_slack -max -corner slow] \
    hold_wns_slow_ns [sta::worst_slack -min -corner slow] \
    hold_wns_fast_ns [sta::worst_slack -min -corner fast]] {
  puts $report [format "%-20s %-18s %.3f" $mode $figure $value]
  puts [format "timing: %-10s %-18s %.3f" $mode $figure $value]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > ${prefix}timing_${mode}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > ${prefix}timing_${mode}_hold_paths.rpt
