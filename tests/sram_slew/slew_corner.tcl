# CORNER
array set library {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corner $::env(SLEW_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library($corner).lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(MACRO_DIR)/${master}_TT_1p8V_25C.lib
}

# LAYOUT
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# The unannotated list holds drivers, and under a partly annotated driver its
# missing loads. A pin on such a net is listed, never measured on a bare wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach name [lrange [split $annotation "\n"] 1 end] {
  dict set unannotated [string trim $name] 1
}

# ADDRESS AND MASK PINS
set table [open $::env(SLEW_TABLE) w]
set count 0
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*"] {
  foreach bus {addr0 addr1 wmask0} {
    foreach pin [get_pins [get_full_name $macro]/${bus}*] {
      set name [get_full_name $pin]
      set covered [expr {![dict exists $unannotated $name]}]
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $driver]]} { set covered 0 }
      }
      if {!$covered} {
        puts $table "unannotated $name"
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
      puts $table [format "slew %s %.3f" $name $slew]
      incr count
    }
  }
}
puts $table "end $corner $count"
close $table
