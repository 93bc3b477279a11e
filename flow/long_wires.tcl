proc diode_count {label} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    incr total
    set net [[$inst findITerm DIODE] getNet]
    if {$net ne "NULL"} { dict incr counts [$net getName] }
  }
  set heavy 0
  set heavy_diodes 0
  dict for {name count} $counts {
    if {$count >= 10} {
      incr heavy
      incr heavy_diodes $count
    }
  }
  puts "antenna: $label $total diodes on [dict size $counts] nets, $heavy nets with ten or more carry $heavy_diodes"
  return $counts
}

# The net's global route as a line of points, from the guide nearest the
# driver to the guide nearest the sink
proc route_polyline {net from_x from_y to_x to_y} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getRoutingLevel]]
  }
  set count [llength $boxes]
  set start -1
  set goal -1
  set start_gap 0
  set goal_gap 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] x0 y0 x1 y1
    set gap [expr {max($x0 - $from_x, 0, $from_x - $x1) + max($y0 - $from_y, 0, $from_y - $y1)}]
    if {$start < 0 || $gap < $start_gap} {
      set start $i
      set start_gap $gap
    }
    set gap [expr {max($x0 - $to_x, 0, $to_x - $x1) + max($y0 - $to_y, 0, $to_y - $y1)}]
    if {$goal < 0 || $gap < $goal_gap} {
      set goal $i
      set goal_gap $gap
    }
  }
  if {$start < 0 || $start_gap > 20000 || $goal_gap > 20000} { return {} }

  # Breadth-first search over touching guides on the same or adjacent layers
  set parent [dict create $start -1]
  set queue [list $start]
  while {[llength $queue] > 0 && ![dict exists $parent $goal]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [lindex $boxes $current] ax0 ay0 ax1 ay1 alevel
    for {set i 0} {$i < $count} {incr i} {
      if {[dict exists $parent $i]} continue
      lassign [lindex $boxes $i] bx0 by0 bx1 by1 blevel
      if {abs($alevel - $blevel) > 1} continue
      if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} continue
      if {$alevel != $blevel && ($ax0 == $bx1 || $bx0 == $ax1 || $ay0 == $by1 || $by0 == $ay1)} continue
      dict set parent $i $current
      lappend queue $i
    }
  }
  if {![dict exists $parent $goal]} { return {} }
  set path {}
  for {set i $goal} {$i >= 0} {set i [dict get $parent $i]} {
    set path [linsert $path 0 $i]
  }

  set points [list [list $from_x $from_y]]
  for {set k 0} {$k < [llength $path] - 1} {incr k} {
    lassign [lindex $boxes [lindex $path $k]] ax0 ay0 ax1 ay1
    lassign [lindex $boxes [lindex $path [expr {$k + 1}]]] bx0 by0 bx1 by1
    lappend points [list [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}] \
      [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]]
  }
  lappend points [list $to_x $to_y]
  return $points
}

# Points every 5 um along a line, each with its distance from the start
proc polyline_samples {points} {
  set samples {}
  set travelled 0
  lassign [lindex $points 0] px py
  foreach point [lrange $points 1 end] {
    lassign $point qx qy
    set length [expr {abs($qx - $px) + abs($qy - $py)}]
    set steps [expr {max(1, $length / 5000)}]
    for {set s 0} {$s < $steps} {incr s} {
      set f [expr {double($s) / $steps}]
      lappend samples [list [expr {$travelled + $f * $length}] \
        [expr {round($px + $f * ($qx - $px))}] [expr {round($py + $f * ($qy - $py))}]]
    }
    set travelled [expr {$travelled + $length}]
    set px $qx
    set py $qy
  }
  lappend samples [list $travelled $px $py]
  return $samples
}

proc inside_macro {x y macros} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Splits a net into pieces of at most segment_length along its global route
# with buf_4 cells, placed clear of the macros. Nets whose sinks lie far
# apart, whose route is short or whose setup slack cannot pay for the
# buffers are left as they are.
proc split_long_wire {net segment_length macros slack} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $sinks] == 0} { return 0 }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]

  set spread 0
  set nearest ""
  set pins {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    set spread [expr {max($spread, $distance)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set target_x $x
      set target_y $y
    }
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set points [route_polyline $net $driver_x $driver_y $target_x $target_y]
  if {[llength $points] == 0 || $spread > 150000} { return 0 }
  set samples [polyline_samples $points]
  set length [lindex $samples end 0]
  if {$length <= $segment_length} { return 0 }

  set stages [expr {int(ceil(double($length) / $segment_length)) - 1}]

  # Each buf_4 stage cost 0.38 to 0.48 ns at ss (ant_4), and extraction
  # read up to 0.44 ns worse than the global-route estimate.
  if {$slack < 0.5 * $stages + 0.45} { return 0 }
  set loads $pins
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set wanted [expr {$length * double($stage) / ($stages + 1)}]
    set best ""
    foreach sample $samples {
      lassign $sample distance x y
      if {[inside_macro $x $y $macros]} continue
      set error [expr {abs($distance - $wanted)}]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $x $y] }
    }
    lassign $best error x y
    set buffer [insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name long_wire]
    set loads [get_pins [get_name $buffer]/A]
  }
  return $stages
}
