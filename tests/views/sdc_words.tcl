# Usage: tclsh tests/views/sdc_words.tcl SDC VIEWS_DIR
lassign $argv sdc_path views_dir
set views_dir [file normalize $views_dir]

set sdc_commands {
  current_design create_clock create_generated_clock group_path
  set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_hierarchy_separator set_ideal_network set_ideal_transition
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay
  set_port_fanout_number set_propagated_clock set_resistance set_sense
  set_timing_derate set_units set_voltage set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set queries {
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks
  get_lib_cells get_lib_pins get_nets get_pins get_ports list
}

set line_number 0
set findings {}

proc note {kind text} {
  lappend ::findings "$kind $::line_number $text"
}

# A word that names a file must lie inside the views folder.
proc check_paths {words} {
  foreach word $words {
    if {[regexp {^(/|~|\.\.?/)} $word]} {
      set path [file normalize $word]
      if {[string first "$::views_dir/" $path] != 0} {
        note file $word
      }
    }
  }
}

proc record {name args} {
  check_paths $args
  if {$name in $::queries} {
    return "<$name>"
  }
  incr ::command_count
  return ""
}

proc refuse {name args} {
  check_paths $args
  note unknown [string range [join [concat $name $args]] 0 120]
  return ""
}

# SANDBOX
# The SDC runs one command at a time in an interpreter that knows only SDC
# commands and object queries, each of which records its words. Any other
# command (source, set, expr, a sign-off helper) is unknown there.
set sandbox [interp create]
foreach command [interp eval $sandbox {info commands}] {
  interp hide $sandbox $command
}
foreach command [concat $sdc_commands $queries] {
  interp alias $sandbox $command {} record $command
}
interp alias $sandbox unknown {} refuse

if {[catch {open $sdc_path r} channel]} {
  puts "error 0 cannot open $sdc_path"
  puts "end 0"
  exit 1
}
set lines [split [read $channel] "\n"]
close $channel

set command_count 0
set text ""
set number 0
foreach line $lines {
  incr number
  if {$text eq ""} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set line_number $number
  }
  append text $line "\n"
  if {[regexp {(^|[^\\])(\\\\)*\\$} $line] || ![info complete $text]} continue
  if {[catch {interp eval $sandbox $text} message]} {
    note error [string map {"\n" " "} $message]
  }
  set text ""
}
if {$text ne ""} {
  note error "command not complete at the end of the file"
}

foreach finding $findings {
  puts $finding
}
puts "end $command_count"
