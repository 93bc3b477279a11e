set block [ord::get_db_block]
set report_path $build_dir/3_2_detail_place.rpt
set report [open $report_path w]

proc figure {name value} {
  global report
  puts $report [format "%-28s %s" $name $value]
  puts [format "report: %-28s %s" $name $value]
}

# AREA AND CELLS
# Placed cells leave out taps, fill and decap, as sign-off counts them.
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {__(tapvpwrvgnd|fill|decap)} $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__(buf|clkbuf)_} $name]} {
      incr buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
figure placed_cells $cells
figure buffers $buffers
figure cell_area_um2 [format %.0f $cell_area]
figure macro_area_um2 [format %.0f $macro_area]
figure core_area_um2 [format %.0f $core_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# TIMING AT PLACEMENT
estimate_parasitics -placement
figure setup_wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]]
figure setup_tns_slow_ns [format %.3f [sta::total_negative_slack -max -corner slow]]
figure hold_wns_fast_ns [format %.3f [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  > $build_dir/3_2_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_2_electrical.rpt

close $report
