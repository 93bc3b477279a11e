set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_dir $::env(MACRO_DIR)
set build_dir $::env(BUILD)
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count $::env(NUM_CORES)

# CORNERS
# Only a typical Liberty view exists for the SRAMs, so it stands in at both
# corners. Timing through the macros is an estimate.
define_corners slow fast
read_liberty -corner slow $library_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $library_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
  read_liberty -corner slow $macro_dir/${master}_TT_1p8V_25C.lib
  read_liberty -corner fast $macro_dir/${master}_TT_1p8V_25C.lib
}

proc read_physical_views {} {
  global platform_dir macro_dir sram_masters
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach master $sram_masters {
    read_lef $macro_dir/$master.lef
  }
}

# The SDC holds scan_en and test_mode by case analysis in every mode, and
# repair leaves a constant net unbuffered. The flow frees both, so that their
# nets are buffered and the shift paths through SCD are timed as well.
proc link_settings {} {
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc load_stage {odb} {
  global platform_dir
  read_db $odb
  link_settings
  source $platform_dir/setRC.tcl
  set_routing_layers -signal met1-met4 -clock met3-met4
}

proc stage_done {odb} {
  write_db $odb
  puts "wrote $odb"
}

# ANTENNA REPAIR AFTER DETAILED ROUTING
# The trunks' rule is set aside while the diodes go in and their nets are
# routed again. With it, the global router's maze route stopped with
# GRT-0183 (heap underflow) on clknet_0_tx_clock_regs on run REL7.
proc repair_antennas_routed {} {
  set block [ord::get_db_block]
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
  repair_antennas sky130_fd_sc_hd__diode_2
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}
