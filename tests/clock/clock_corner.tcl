source tests/clock/load_corner.tcl

sta::worst_slack -max
set table [open $::env(CLOCK_TABLE) w]

# ANNOTATION
# The unannotated list holds drivers, and under a partly annotated driver its
# missing loads. Unconnected clock outputs (the tree's dummy loads) need no
# parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
foreach name [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $name]
  if {[string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {$name in $clock_ports} {
      lappend unannotated $name
    }
    continue
  }
  if {![sta::is_clock $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  lappend unannotated $name
}
foreach name $unannotated {
  puts "clock net pin $name is not covered by the SPEF"
}
puts $table "unannotated [llength $unannotated] [lindex [concat $unannotated -] 0]"

# ARRIVALS
# Late arrival of the rising edge at each clock pin, less the time of the
# port edge it came from. Clock gates are not sinks. An SRAM is listed under
# both its clocks with all its clock pins, so each pin is kept only under the
# clock that reaches it.
foreach clock_name {rx_clk tx_clk axi_clk dux_clk} {
  set clock [get_clocks $clock_name]
  set groups [dict create]
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {$clock_name ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
    set late ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source edge]} continue
      if {$source ne $clock_name} continue
      set time [expr {([$path arrival] - [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]) * 1e9}]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
    $paths finish
    if {$late eq ""} {
      lappend unclocked $name
      continue
    }
    set group [expr {[string match "u_??_occ.*" $name] ? "controller" : "tree"}]
    dict lappend groups $group [list $late $name]
  }

  dict for {group values} $groups {
    set values [lsort -real -index 0 $values]
    set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
    lassign [lindex $values 0] earliest earliest_pin
    lassign [lindex $values end] latest latest_pin
    puts $table [format "sinks %s %s %d %.3f %.3f %.3f %.3f %s %s" $clock_name $group [llength $values] \
      $earliest $mean $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  }
  puts $table "unclocked $clock_name [llength $unclocked] [lindex [concat $unclocked -] 0]"
}

puts $table "end $corner"
close $table
