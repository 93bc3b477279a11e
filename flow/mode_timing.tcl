source flow/setup.tcl

# One session for each mode, with the SDC's case analysis as written, so that
# the figures are those of the mode and not of the flow's merged view.
set mode $::env(SIGNOFF_MODE)
set odb $::env(TIMING_DB)
read_db $odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report [open $build_dir/timing_$mode.rpt w]
foreach {figure value} [list \
    setup_wns_slow_ns [sta::worst_slack -max -corner slow] \
    setup_tns_slow_ns [sta::total_negative_slack -max -corner slow] \
    hold_wns_slow_ns [sta::worst_slack -min -corner slow] \
    hold_wns_fast_ns [sta::worst_slack -min -corner fast]] {
  puts $report [format "%-20s %-18s %.3f" $mode $figure $value]
  puts [format "timing: %-10s %-18s %.3f" $mode $figure $value]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/timing_${mode}_setup_paths.rpt
