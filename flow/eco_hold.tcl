# HOLD IN ONE MODE AT ONE CORNER
# The repair before this session worked on the functional constraints. In
# capture the dux and axi registers run on scan_clk through their test muxes,
# and the port budgets count from that tree's mean arrival, so a scan input
# missed hold at a dux register that no functional path showed. Each test
# mode is read here as sign-off reads it, with its own case analysis.
#
# Sign-off also times each corner in a session of its own, and the SDC's
# port budgets then count from the register nearest the mean arrival at that
# corner. With two corners loaded the helper picks one register for both, so
# the earlier two-corner sessions passed output hold on axi_rdata at ff and
# an rx input at tt that sign-off failed (eco_13). One corner is loaded here,
# and the parasitics are read before the SDC, in sign-off's order.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_dir $::env(MACRO_DIR)
set build_dir $::env(BUILD)
set_thread_count $::env(NUM_CORES)
source flow/eco_nets.tcl

set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set eco_name ${mode}_$corner
# The ECO (stage 5_3) reads the route's extraction; the clock trim (stage
# 5_4) reads the ECO's.
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3"}]
array set extraction_prefix {5_3 5_2_route 5_4 5_3_eco}
array set signatures {5_3 5_3_route_nets.txt 5_4 5_4_trim_nets.txt}
if {![info exists extraction_prefix($stage)]} {
  error "eco_hold: unknown stage '$stage' (5_3 or 5_4)"
}
array set library {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
# The route stage is extracted with the max RC rules (slow) and the min RC
# rules (fast) only; tt reads the max RC.
array set extraction {ss slow tt slow ff fast}
if {![info exists library($corner)]} {
  error "eco_hold: unknown corner '$corner' (ss, tt or ff)"
}
read_liberty $library_dir/sky130_fd_sc_hd__$library($corner).lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/$::env(ECO_INPUT)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

# PARASITICS
# The route's extraction still holds for every net whose pins sit where they
# sat at the route. The nets that the ECO changed get the placement estimate
# instead: read with their old wires (eco_14), the functional repair's new
# clock buffers had no wire behind them, the clock arrivals came out early,
# and the capture scan-input fix of eco_13 was lost. Up to eco_18 the
# estimate was made before the filtered file was read, and read_spef drops
# the parasitics of every net its file leaves out, so the changed nets had
# no wire in these sessions (found in trial eco_19); they are estimated one
# by one after the file is read (flow/eco_nets.tcl).
set changed [changed_nets $build_dir/$signatures($stage)]
set eco_names $build_dir/${stage}_hold_${eco_name}_nets.txt
set channel [open $eco_names w]
puts $channel [join $changed \n]
close $channel
set spef $build_dir/${stage}_hold_$eco_name.spef
puts [exec python3 flow/spef_filter.py $build_dir/$extraction_prefix($stage)_$extraction($corner).spef $eco_names $spef]
estimate_parasitics -placement
read_spef $spef
file delete $spef
puts "eco $eco_name: [estimate_changed_nets $changed] nets estimated from placement"

# MODE CONSTRAINTS
# The SDC sets variables of its own (name, mode, domain, ...) in this scope,
# so the session's own names carry a prefix.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc hold_figures {label} {
  puts [format "eco %s %s: setup %.3f ns, hold %.3f ns" $::eco_name $label \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
hold_figures before

# HOLD REPAIR
# The whole route is drawn again after this session, which moved a scan
# input's hold by up to 0.28 ns (eco_15, a clock wire that grew from 194 to
# 270 fF), so the margin is twice the functional repair's.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
hold_figures after

# LEGALIZE THE NEW CELLS
set changed_cells 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq [[$inst getMaster] getName]} {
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
puts "eco $eco_name: $changed_cells cells new or resized"

set report $build_dir/${stage}_congestion_$eco_name.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
if {[file exists $report]} {
  error "eco $eco_name: the global route overflows, see $report"
}
write_db $build_dir/${stage}_hold_$eco_name.odb
puts "wrote $build_dir/${stage}_hold_$eco_name.odb"
