source flow/setup.tcl
load_stage $build_dir/3_2_detail_place.odb

# GLOBAL ROUTE ESTIMATE
# Layer adjustments as for routing a flat block with SRAMs on sky130hd. The
# clock nets, which the tree will replace, are left out.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The router writes its congestion report only when a gcell overflows, so an
# empty report left after a completed route means no overflow.
set congestion_report $build_dir/3_3_congestion.rpt
close [open $congestion_report w]
global_route -allow_congestion -skip_large_fanout_nets 1000 \
  -congestion_report_file $congestion_report

# OVERFLOW
# Each entry of the congestion report is one gcell edge over capacity.
set channel [open $congestion_report]
set gcells 0
set overflow 0
while {[gets $channel line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> amount]} {
    incr gcells
    incr overflow $amount
  }
}
close $channel

estimate_parasitics -global_routing
set report [open $build_dir/3_3_congestion_summary.rpt w]
foreach {name value} [list \
  overflow_gcells $gcells \
  overflow_total $overflow \
  setup_wns_slow_grt_ns [format %.3f [sta::worst_slack -max -corner slow]] \
  setup_tns_slow_grt_ns [format %.3f [sta::total_negative_slack -max -corner slow]]] {
  puts $report [format "%-28s %s" $name $value]
  puts [format "congestion: %-28s %s" $name $value]
}
close $report
