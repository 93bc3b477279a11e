# CORNER
# One corner per session, because with several loaded the arrivals mix
# corners. The SRAMs have a typical view only, which stands in at every corner.
array set library {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corner $::env(CLOCK_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library($corner).lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(MACRO_DIR)/${master}_TT_1p8V_25C.lib
}

# LAYOUT
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)

# CONSTRAINTS
# The SDC holds test_mode at 0 in func. It is held before the SDC is read as
# well, as in the flow's clocked stages, because with it free the timer also
# follows each clock through its capture gate to the test input of the
# domain mux.
set ::env(SIGNOFF_MODE) func
set_case_analysis 0 [get_ports test_mode]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
