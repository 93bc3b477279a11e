set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set macro_dir $::env(MACRO_DIR)
set build_dir $::env(BUILD)
set views_dir $build_dir/views
set view $::env(VIEW)
set_thread_count $::env(NUM_CORES)
file mkdir $views_dir

# CORNER
# One corner per session. With several loaded, a timing view takes the slow
# clock-to-output at the fast corner too. The SRAMs have a typical view only.
array set library {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
array set rc {ss max tt nom ff min}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "tt"}]
read_liberty $library_dir/sky130_fd_sc_hd__$library($corner).lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/6_final.odb

switch $view {
  netlist {
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $views_dir/dunlin_fxu.v
    write_abstract_lef -bloat_occupied_layers $views_dir/dunlin_fxu.lef
  }
  spef {
    # The kit's rules fitted to Calibre, max RC at ss and min RC at ff
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc($corner).calibre
    write_spef $views_dir/dunlin_fxu_$library($corner).spef

    # write_spef returns quietly when nothing was extracted.
    if {![file exists $views_dir/dunlin_fxu_$library($corner).spef]} {
      error "views.tcl: no SPEF written at $corner"
    }
  }
  lib {
    # The view is written from an SDC without set_driving_cell, so that its
    # input arcs carry no driver of ours.
    read_spef $views_dir/dunlin_fxu_$library($corner).spef
    set ::clock_tree_built 1
    read_sdc $views_dir/timing_model.sdc
    set_propagated_clock [all_clocks]
    set lib_path $views_dir/dunlin_fxu_$library($corner).lib
    write_timing_model -library_name dunlin_fxu_$library($corner) -cell_name dunlin_fxu $lib_path

    # The model lists the supply pins as plain inputs, which a chip netlist
    # never drives. They are rewritten as pg_pins at the corner's voltage.
    set channel [open $lib_path r]
    set text [read $channel]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
      error "views.tcl: no nom_voltage in $lib_path"
    }
    set voltage_maps ""
    foreach net [[ord::get_db_block] getNets] {
      set type [$net getSigType]
      if {$type ni {POWER GROUND} || [llength [$net getBTerms]] == 0} continue
      set name [$net getName]
      set pin_pattern [format {pin\("%s"\) \{\s*direction : \w+;\s*capacitance : [0-9.]+;\s*\}} $name]
      set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
      set pg_pin [format "pg_pin(\"%s\") \{\n      pg_type : %s;\n      voltage_name : \"%s\";\n    \}" \
        $name $pg_type $name]
      if {[regsub $pin_pattern $text $pg_pin text] != 1} {
        error "views.tcl: supply pin $name not found once in $lib_path"
      }
      append voltage_maps [format "  voltage_map(\"%s\", %s);\n" $name [expr {$type eq "POWER" ? $voltage : "0.0"}]]
    }
    regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltage_maps" text
    set channel [open $lib_path w]
    puts -nonewline $channel $text
    close $channel
  }
  sdc {
    # Each mode's constraints as the timer reads them on this layout, with
    # the port budgets counted from the tree's mean arrival at the typical corner.
    read_spef $views_dir/dunlin_fxu_$library($corner).spef
    set ::env(SIGNOFF_MODE) $::env(MODE)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    write_sdc -no_timestamp $views_dir/dunlin_fxu_$::env(MODE).sdc
  }
  default {
    error "views.tcl: unknown view '$view' (netlist, spef, lib or sdc)"
  }
}
