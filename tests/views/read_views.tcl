set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set table [open $::env(VIEWS_TABLE) w]

set spef_path $views/dunlin_fxu_$::env(VIEWS_LIBRARY).spef
set sdc_path $views/dunlin_fxu_$mode.sdc

# Each step goes on a line of the table, so that the shell can tell a step
# that stopped from one that was never reached.
proc step {name paths script} {
  puts "views: read $name [join $paths]"
  if {[catch {uplevel 1 $script} message]} {
    puts $::table "error $name [string map {"\n" " "} $message]"
    puts "views: $name stopped: $message"
    close $::table
    exit 1
  }
  puts $::table "read $name"
}

# LIBRARIES
# Only the kit's cells and SRAMs. The SRAMs have a typical view only, which
# stands in at every corner.
step liberty $::env(VIEWS_LIBERTY) {
  foreach path $::env(VIEWS_LIBERTY) {
    read_liberty $path
  }
}

# VIEWS
step netlist $views/dunlin_fxu.v {
  read_verilog $views/dunlin_fxu.v
  link_design dunlin_fxu
}
step spef $spef_path {
  read_spef $spef_path
}
step sdc $sdc_path {
  read_sdc $sdc_path
}
puts "views: reads done"

foreach port [get_ports *] {
  puts $table "port [get_full_name $port] [sta::get_property $port direction]"
}

# PARASITICS
# Drivers without parasitics, leaving out nets with one pin (unconnected
# outputs, the tree's dummy loads and the unread AXI inputs), which have no
# wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach name [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net ""
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  }
  if {$net eq "NULL"} continue
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  lappend unannotated $name
}
puts $table "unannotated [llength $unannotated] [lindex [concat $unannotated -] 0]"

# SLACK
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack -$side]
  if {abs($slack) > 1e29} {
    puts $table "slack $check none"
  } else {
    puts $table [format "slack %s %.3f" $check $slack]
  }
}

# CLOCKS
# Listed after the slack, which gives the generated clocks their periods.
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  puts $table [format "clock %s %.3f %d %s" [get_name $clock] [get_property $clock period] \
    [get_property $clock is_propagated] [lindex [concat $sources -] 0]]
}

puts $table "end $corner $mode"
close $table
