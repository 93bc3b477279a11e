# Clock arrival at the register clock pins of each domain, late at the slow
# corner and early at the fast corner, counted from the clock port. The
# capture controllers' own registers sit on the port net ahead of the tree
# and get a line of their own. Clock gates are not sinks and are left out.
proc clock_report {path} {
  set channel [open $path w]
  set header [format "%-14s %6s  %7s %7s %7s %7s  %7s %7s %7s" \
    sinks count ss_min ss_mean ss_max ss_skew ff_min ff_max ff_skew]
  puts $channel $header
  puts "clock: $header"
  sta::worst_slack -max
  foreach clock [all_clocks] {
    set groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
      # An SRAM is listed under both its clocks, with all its clock pins.
      if {[get_name $clock] ni [get_name [get_property $pin clocks]]} continue
      set group [expr {[string match "u_??_occ.*" $name] ? "controller" : "tree"}]
      set vertex [lindex [$pin vertices] 0]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      if {$late eq "NULL" || $early eq "NULL"} continue
      dict lappend groups $group [list [expr {[$late arrival] * 1e9}] [expr {[$early arrival] * 1e9}]]
    }
    dict for {group values} $groups {
      set late [lsort -real [lmap value $values {lindex $value 0}]]
      set early [lsort -real [lmap value $values {lindex $value 1}]]
      set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
      set line [format "%-14s %6d  %7.3f %7.3f %7.3f %7.3f  %7.3f %7.3f %7.3f" \
        "[get_name $clock] $group" [llength $late] \
        [lindex $late 0] $mean [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
        [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}]]
      puts $channel $line
      puts "clock: $line"
    }
  }
  close $channel
}

# Mean late arrival at the slow corner over a clock's tree sinks, in ns
proc mean_arrival {clock_name} {
  sta::worst_slack -max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {$clock_name ni [get_name [get_property $pin clocks]]} continue
    if {[string match "u_??_occ.*" [get_full_name $pin]]} continue
    if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set sum [expr {$sum + [$path arrival] * 1e9}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Register and macro clock pins below a clock net, through buffers and gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {clkbuf|clkdlybuf|dlclkp|mux2} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival_of {pin_names} {
  sta::worst_slack -max
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set sum [expr {$sum + [$path arrival] * 1e9}]
    incr count
  }
  return [expr {$sum / $count}]
}
