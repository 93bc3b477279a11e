source flow/setup.tcl
source flow/post_cts.tcl
source flow/routed_timing.tcl

# Two sessions share this script. RC_STEP=routed picks the sample on the
# routed database and records its wires and its slews on the extracted
# parasitics. RC_STEP=estimate records the same nets on the global-route
# database, under the platform's RC or under the layer file in RC_LAYERS.
set step $::env(RC_STEP)
set compare_dir $build_dir/rc_compare
file mkdir $compare_dir

set slow_scene [list [sta::find_scene slow]]

# A load vertex without a slew marks the whole net with "-", which the
# report counts.
proc worst_load_slew {sta_net} {
  global slow_scene
  set worst ""
  set missing 0
  set pins [$sta_net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_load]} continue
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $slow_scene max 0 4]
        if {![string is double -strict $slew]} {
          set missing 1
        } elseif {$worst eq "" || $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  $pins finish
  if {$missing || $worst eq ""} { return "-" }
  return $worst
}

# Wire and pin capacitance in pF (the timer keeps farads)
proc net_loads {sta_net} {
  set result {}
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    lappend result [format %.6f [expr {[$sta_net wire_capacitance $corner max] * 1e12}]]
    lappend result [format %.6f [expr {[$sta_net pin_capacitance $corner max] * 1e12}]]
  }
  return $result
}

if {$step eq "routed"} {
  load_stage $build_dir/5_2_route.odb
  read_extracted_timing $build_dir/5_2_route
  report_check_types -scenes slow -max_slew -max_capacitance -violators -no_line_splits \
    > $compare_dir/routed_violators.rpt
  set block [ord::get_db_block]

  set routing_layers {}
  set cut_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend routing_layers [$layer getName]
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL"} { lappend cut_layers [$upper getName] }
  }

  # ROUTED WIRE
  # Length per layer from the path points of the dbWire, and vias by cut
  # layer. Patches (RECT) and extensions are left out, as the estimate has
  # none either. The decoder is made once and kept, because deleting it
  # from Tcl frees it a second time and corrupts the heap.
  set decoder [odb::dbWireDecoder]
  proc wire_geometry {wire} {
    global routing_layers cut_layers decoder
    foreach name $routing_layers { set length($name) 0 }
    foreach name $cut_layers { set vias($name) 0 }
    $decoder begin $wire
    set layer ""
    set previous ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          incr length($layer) [expr {abs([lindex $point 0] - [lindex $previous 0])
                                     + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        incr vias([[[$via getBottomLayer] getUpperLayer] getName])
        set layer [[$decoder getLayer] getName]
      }
    }
    set result {}
    foreach name $routing_layers { lappend result [format %.3f [ord::dbu_to_microns $length($name)]] }
    foreach name $cut_layers { lappend result $vias($name) }
    return $result
  }

  # CLASSES
  # A net on any pin of an SRAM macro is an SRAM net, and a net of the
  # clock network a clock net, whatever its length. Antenna diodes are
  # counted apart from the fanout.
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { error "rc_compare: [$net getName] not found by the timer" }
    set fanout [llength [$net getBTerms]]
    set diodes 0
    set sram 0
    set driven 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { set sram 1 }
      if {[$iterm isOutputSignal]} { set driven 1; continue }
      if {[string match "*diode*" [$master getName]]} { incr diodes; continue }
      if {[$iterm isInputSignal]} { incr fanout }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driven 1; incr fanout -1 }
    }
    if {!$driven || $fanout < 1 || [$net getWire] eq "NULL"} continue
    set clock 0
    foreach pin [get_pins -of_objects $sta_net] {
      if {[sta::is_clock $pin]} { set clock 1; break }
    }
    set box [$net getTermBBox]
    set hpwl [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$clock} {
      set class clock
    } elseif {$sram} {
      set class sram
    } else {
      set class data
    }
    lappend candidates [list $net $class $fanout $diodes $hpwl]
  }

  # SAMPLE
  # Every clock and SRAM net, the 500 longest data nets by half-perimeter,
  # and 400 other data nets drawn with a fixed seed.
  set sample {}
  set data {}
  foreach candidate $candidates {
    if {[lindex $candidate 1] eq "data"} {
      lappend data $candidate
    } else {
      lappend sample $candidate
    }
  }
  set data [lsort -real -decreasing -index 4 $data]
  foreach candidate [lrange $data 0 499] {
    lappend sample [lreplace $candidate 1 1 long]
  }
  set others [lrange $data 500 end]
  expr {srand(1)}
  for {set i [expr {[llength $others] - 1}]} {$i > 0} {incr i -1} {
    set j [expr {int(rand() * ($i + 1))}]
    set swap [lindex $others $i]
    lset others $i [lindex $others $j]
    lset others $j $swap
  }
  foreach candidate [lrange $others 0 399] {
    lappend sample [lreplace $candidate 1 1 random]
  }

  set channel [open $compare_dir/routed.tsv w]
  set header {net class fanout diodes hpwl_um}
  foreach name $routing_layers { lappend header ${name}_um }
  foreach name $cut_layers { lappend header ${name}_vias }
  lappend header wire_c_slow_pf pin_c_slow_pf wire_c_fast_pf pin_c_fast_pf slew_slow_ns
  puts $channel [join $header \t]
  foreach candidate $sample {
    lassign $candidate net class fanout diodes hpwl
    set sta_net [sta::find_net [$net getName]]
    set row [list [$net getName] $class $fanout $diodes [format %.3f $hpwl]]
    lappend row {*}[wire_geometry [$net getWire]]
    lappend row {*}[net_loads $sta_net] [worst_load_slew $sta_net]
    puts $channel [join $row \t]
  }
  close $channel
  puts "rc_compare: [llength $sample] of [llength $candidates] nets in $compare_dir/routed.tsv"

} elseif {$step eq "estimate"} {
  set tag $::env(RC_TAG)
  load_clocked_stage $build_dir/5_1_grt.odb -global_routing
  if {[info exists ::env(RC_LAYERS)]} {
    source $::env(RC_LAYERS)
  }

  set names {}
  set channel [open $compare_dir/routed.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lappend names [lindex [split $line \t] 0]
  }
  close $channel

  # GLOBAL ROUTE
  # The routes are rebuilt from the guides stored with the database.
  estimate_parasitics -global_routing -spef_file $compare_dir/${tag}_grt.spef
  report_check_types -scenes slow -max_slew -max_capacitance -violators -no_line_splits \
    > $compare_dir/${tag}_violators.rpt
  timing_figures $compare_dir/${tag}_timing.rpt

  # report_wire_length looks nets up by pattern, which fails on escaped
  # names, so its per-net command is called on each database net. A net of
  # the routed database that the global route lacks stops the run.
  set block [ord::get_db_block]
  grt::create_wl_report_file $compare_dir/${tag}_grt_length.csv 1
  set rows {}
  foreach name $names {
    set net [$block findNet $name]
    set sta_net [sta::find_net $name]
    if {$net eq "NULL" || $sta_net eq "NULL"} { error "rc_compare: $name is missing from 5_1_grt.odb" }
    grt::report_net_wire_length $net 1 0 1 $compare_dir/${tag}_grt_length.csv
    lappend rows [list $name {*}[net_loads $sta_net] [worst_load_slew $sta_net]]
  }

  # PLACEMENT AND CLOCK TREE
  # The same nets on the Steiner estimate of set_wire_rc.
  estimate_parasitics -placement -spef_file $compare_dir/${tag}_placement.spef
  set channel [open $compare_dir/${tag}_estimate.tsv w]
  puts $channel [join {net grt_wire_c_slow_pf grt_pin_c_slow_pf grt_wire_c_fast_pf grt_pin_c_fast_pf
    grt_slew_slow_ns placement_wire_c_slow_pf placement_slew_slow_ns} \t]
  foreach row $rows {
    set sta_net [sta::find_net [lindex $row 0]]
    lassign [net_loads $sta_net] wire_c
    lappend row $wire_c [worst_load_slew $sta_net]
    puts $channel [join $row \t]
  }
  close $channel
  puts "rc_compare: [llength $rows] nets in $compare_dir/${tag}_estimate.tsv"

} else {
  error "rc_compare: RC_STEP must be routed or estimate, not $step"
}
