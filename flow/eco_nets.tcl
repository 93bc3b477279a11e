# NET SIGNATURES
# One line for each signal net: its name, then each pin as instance/pin at
# the instance's location, sorted. Two databases whose lines for a net are
# equal have the same wire to the same places, so that net's extracted
# parasitics still hold.
# With masters, a resized cell changes the lines of its nets too (used by
# the clock trim, whose wires are kept where a net's line is unchanged).
proc net_signatures {{with_masters 0}} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set master [expr {$with_masters ? ":[[$inst getMaster] getName]" : ""}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]$master@$x,$y"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lappend lines [join [concat [list [$net getName]] [lsort $pins]] " "]
  }
  return $lines
}

proc write_net_signatures {path {with_masters 0}} {
  set channel [open $path w]
  puts $channel [join [net_signatures $with_masters] \n]
  close $channel
}

# The names of the nets that are new or differ from the signatures in path.
proc changed_nets {path {with_masters 0}} {
  set channel [open $path r]
  set old [dict create]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    dict set old [lindex [split $line " "] 0] $line
  }
  close $channel
  set changed {}
  foreach line [net_signatures $with_masters] {
    set name [lindex [split $line " "] 0]
    if {![dict exists $old $name] || [dict get $old $name] ne $line} { lappend changed $name }
  }
  return $changed
}

# READING THE ROUTE'S EXTRACTION OVER THE PLACEMENT ESTIMATE
# read_spef drops the parasitics of every net that its file leaves out, so
# reading the route's extraction for the unchanged nets after
# estimate_parasitics left each changed net with no wire at all. Each
# changed net is estimated again, one by one, after the file is read.
proc estimate_changed_nets {names} {
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "estimate_changed_nets: no net $name in the timer"
    }
    est::estimate_parasitic_net $net
  }
  return [llength $names]
}
