# OPEN WIRES
# The nets of a block whose wire is shorter than the least length that can
# join its pins' shapes (the gap between their boxes, in x and in y) by more
# than 10 um and a tenth, each as "name (length um for span um)". Used by the
# clock trim's route (flow/trim_route.tcl). It does not find every open,
# which LVS at sign-off does.
# The decoder is made once and kept: deleting it from Tcl frees it twice.
set wire_check_decoder [odb::dbWireDecoder]
proc short_wires {block} {
  global wire_check_decoder
  set decoder $wire_check_decoder
  set short_wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    if {[llength $boxes] < 2} continue
    # The least wire that can join the pins: from the farthest low edge to
    # the nearest high edge of their shapes' boxes, in each direction
    set x_low [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
    set x_high [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
    set y_low [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
    set y_high [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]
    set span [expr {max(0, $x_low - $x_high) + max(0, $y_low - $y_high)}]
    $decoder begin [$net getWire]
    set length 0
    set previous ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set previous ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      }
    }
    if {$span - $length > max(10000, 0.1 * $span)} {
      lappend short_wires "[$net getName] ([ord::dbu_to_microns $length] um for [ord::dbu_to_microns $span] um)"
    }
  }
  return $short_wires
}
