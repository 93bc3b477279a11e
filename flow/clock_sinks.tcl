# CLOCK SINKS
# Procedures shared by the ECO's clock balance (flow/eco.tcl) and the clock
# trim on the routed ECO (flow/clock_trim.tcl). A tree sink is a register or
# SRAM clock pin of the clock, with the capture controllers' registers and
# the clock gates left out, as in the own clock check (tests/clock).

# The clock gate above a tree driver, or "" for the ungated tree
proc clock_gate_of {inst} {
  for {set step 0} {$step < 40} {incr step} {
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} { return [$inst getName] }
    if {[string match *mux2* $master]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
  }
  return ""
}

proc late_clock_arrival {pin clock_name} {
  set clock [get_clocks $clock_name]
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source edge]} continue
    if {$source ne $clock_name} continue
    set time [expr {([$path arrival] - [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]) * 1e9}]
    if {$late eq "" || $time > $late} { set late $time }
  }
  $paths finish
  return $late
}

# Tree sinks of a clock: {pin arrival driver gate macro}, controllers left out
proc clock_tree_sinks {clock_name} {
  # A path iterator reads the arrivals as they are; this brings them up to
  # date after the cells inserted since.
  sta::worst_slack -max
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "u_??_occ.*" $name]} continue
    if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {$clock_name ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
    set late [late_clock_arrival $pin $clock_name]
    if {$late eq ""} continue
    set db_pin [sta::sta_to_db_pin $pin]
    set driver [[$db_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    lappend sinks [list $name $late [$driver_inst getName] [clock_gate_of $driver_inst] \
      [[[$db_pin getInst] getMaster] isBlock]]
  }
  return $sinks
}
