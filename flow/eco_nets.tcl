# NET SIGNATURES
# One line for each signal net: its name, then each pin as instance/pin at
# the instance's location, sorted. Two databases whose lines for a net are
# equal have the same wire to the same places, so that net's extracted
# parasitics still hold.
proc net_signatures {} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lappend lines [join [concat [list [$net getName]] [lsort $pins]] " "]
  }
  return $lines
}

proc write_net_signatures {path} {
  set channel [open $path w]
  puts $channel [join [net_signatures] \n]
  close $channel
}

# The names of the nets that are new or differ from the signatures in path.
proc changed_nets {path} {
  set channel [open $path r]
  set old [dict create]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    dict set old [lindex [split $line " "] 0] $line
  }
  close $channel
  set changed {}
  foreach line [net_signatures] {
    set name [lindex [split $line " "] 0]
    if {![dict exists $old $name] || [dict get $old $name] ne $line} { lappend changed $name }
  }
  return $changed
}
