set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/3_2_detail_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_1_floorplan.odb"}]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

foreach path [list $placed_db $floorplan_db] {
  if {![file exists $path]} {
    puts "FAIL: no database $path"
    exit 1
  }
}

read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# STARTING UTILIZATION
# Synthesized cells and macros over the core, read from the floorplan before
# scan replacement and taps. The tolerance of 0.5 points lets the outline
# stand for a netlist change of about 20,000 um2 of cells.
set utilization_target 46.0
set utilization_tolerance 0.5
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set synthesized_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__tapvpwrvgnd} [$master getName]]} {
    continue
  }
  set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $synthesized_area / ([um [$core dx]] * [um [$core dy]])}]
check [near $utilization $utilization_target $utilization_tolerance] \
  [format "starting utilization %.2f%% within %.1f of %.1f%%" $utilization $utilization_tolerance $utilization_target]

# MACROS
# Port 0 (din0) of each forward macro faces north and of each extract macro
# faces south, into the middle channel. Port 1 (dout1) faces the read
# channel, and the read addresses (addr1[6:2] and addr1[3:1]) lie on the east
# edge, as in the macro pin table.
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc pin_edge {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  set macro [$inst getBBox]
  if {[$box yMax] == [$macro yMax]} { return north }
  if {[$box yMin] == [$macro yMin]} { return south }
  if {[$box xMax] == [$macro xMax]} { return east }
  if {[$box xMin] == [$macro xMin]} { return west }
  return none
}

set forward_macros [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set extract_macros [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
check {[llength $forward_macros] == 4} "four forward macros"
check {[llength $extract_macros] == 4} "four extract macros"

set manufacturing_grid [$tech getManufacturingGrid]
foreach {macros orient write_edge read_edge east_bits} [list $forward_macros MX north south {2 3 4 5 6} $extract_macros R0 south north {1 2 3}] {
  set previous ""
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check {[$inst getOrient] eq $orient} "$name is $orient ([$inst getOrient])"
    check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
    check {[pin_edge $inst din0\[0\]] eq $write_edge && [pin_edge $inst din0\[31\]] eq $write_edge} "$name writes from the $write_edge"
    check {[pin_edge $inst dout1\[0\]] eq $read_edge && [pin_edge $inst dout1\[31\]] eq $read_edge} "$name reads to the $read_edge"
    set east 1
    foreach bit $east_bits {
      set east [expr {$east && [pin_edge $inst addr1\[$bit\]] eq "east"}]
    }
    check $east "$name has its read address on the east edge"
    check {[$box xMin] % $manufacturing_grid == 0 && [$box yMin] % $manufacturing_grid == 0} "$name is on the manufacturing grid"
    check {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]} "$name lies inside the die"
    set top [um [$box yMax]]
    set offset [expr {$top - 6.9 * floor($top / 6.9)}]
    check {[near $offset 0.8 0.01]} [format "%s top edge %.2f um above a multiple of 6.9 um" $name $offset]
    if {$previous ne ""} {
      set gap [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
      check {[near $gap 60.0 0.5] && [$box yMin] == [[$previous getBBox] yMin]} [format "%s sits %.2f um east of its neighbour in one row" $name $gap]
    }
    set previous $inst
  }
}
set forward_west [um [[[lindex $forward_macros 0] getBBox] xMin]]
check {[near $forward_west 610.0 10.0]} [format "forward row starts %.1f um from the west edge" $forward_west]
check {[[[lindex $extract_macros 0] getBBox] yMin] > [[[lindex $forward_macros 0] getBBox] yMax]} "extract row lies above the forward row"
check {abs([[[lindex $extract_macros 0] getBBox] xMin] - [[[lindex $forward_macros 0] getBBox] xMin]) <= [ord::microns_to_dbu 1.0]} "extract row starts above the forward row's west end"

# The committed pin table matches the macro views.
set table [file tempfile table_path]
close $table
if {[catch {exec tclsh flow/macro_pins.tcl $table_path} message]} {
  check 0 "macro pin table generator runs: $message"
} else {
  set channel [open $table_path]
  set fresh [read $channel]
  close $channel
  set channel [open doc/macro_pins.rst]
  set committed [read $channel]
  close $channel
  check {$fresh eq $committed} "doc/macro_pins.rst matches the macro LEFs"
}
file delete $table_path

# KEEP-OUTS
# No row comes within the halo of a macro, and a soft blockage covers each
# gap between neighbouring macros outside the 200 um pin window at the port 0
# edge.
set halo [ord::microns_to_dbu 6.0]
set pin_window [ord::microns_to_dbu 200.0]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [concat $forward_macros $extract_macros] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr intruding
    }
  }
}
check {$intruding == 0} "no row within 6 um of a macro ($intruding found)"

set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
foreach macros [list $forward_macros $extract_macros] {
  foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    set x0 [[$left getBBox] xMax]
    set x1 [[$right getBBox] xMin]
    set y0 [[$left getBBox] yMin]
    set y1 [[$left getBBox] yMax]
    if {[$left getOrient] eq "MX"} {
      set window [list [expr {$y1 - $pin_window}] $y1]
      set covered [list $y0 [expr {$y1 - $pin_window}]]
    } else {
      set window [list $y0 [expr {$y0 + $pin_window}]]
      set covered [list [expr {$y0 + $pin_window}] $y1]
    }
    set found 0
    set window_open 1
    foreach box $soft_blockages {
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= [lindex $covered 0] && [$box yMax] >= [lindex $covered 1]} {
        set found 1
      }
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < [lindex $window 1] && [$box yMax] > [lindex $window 0]} {
        set window_open 0
      }
    }
    check {$found && $window_open} "gap east of [$left getName] blocked, pin window open"
  }
}

# PINS
# Each port group on its own edge, on met2 at the north and south edges and
# on met3 at the west and east edges.
set port_sides {
  {^rx_data\[} west {^rx_ctrl\[} west
  {^tx_data\[} east {^tx_ctrl\[} east
  {^ext_} north {^dux_clk$} north
  {^axi_} south {^(rx|tx)_clk$} south {_rst_n$} south
  {^scan_} south {^test_mode$} south
}
set layer_of_side {west met3 east met3 north met2 south met2}
set pin_x [dict create]
set misplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern expected} $port_sides {
    if {[regexp $pattern $name]} {
      set side $expected
      break
    }
  }
  set pins [$port getBPins]
  if {$side eq "" || [llength $pins] != 1} {
    lappend misplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
    east  { set ok [expr {[$box xMax] == [$die xMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$ok || $layer ne [dict get $layer_of_side $side]} {
    lappend misplaced $name
  }
  dict set pin_x $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
check {[llength $misplaced] == 0} "every port on its edge and layer ([llength $misplaced] misplaced: [lrange $misplaced 0 9])"

set outside 0
foreach inst $extract_macros bank {0 1 2 3} {
  set box [$inst getBBox]
  for {set bit 0} {$bit < 32} {incr bit} {
    set x [dict get $pin_x "ext_data\[[expr {32 * $bank + $bit}]\]"]
    if {$x < [um [$box xMin]] || $x > [um [$box xMax]]} {
      incr outside
    }
  }
}
check {$outside == 0} "each ext_data slice above its extract macro ($outside outside)"
set rx_x [dict get $pin_x rx_clk]
check {[near $rx_x [expr {$die_width / 3.0}] [expr {0.05 * $die_width}]]} [format "rx_clk at %.0f um, a third of the south edge" $rx_x]
set tx_x [dict get $pin_x tx_clk]
set domain_middle [expr {($forward_west + $die_width) / 2.0}]
check {[near $tx_x $domain_middle 100.0] && [near [dict get $pin_x axi_clk] $tx_x 20.0]} [format "tx_clk at %.0f um and axi_clk beside it, middle of the tx_clk domain" $tx_x]
set extract_middle [expr {([um [[[lindex $extract_macros 0] getBBox] xMin]] + [um [[[lindex $extract_macros 3] getBBox] xMax]]) / 2.0}]
check {[near [dict get $pin_x dux_clk] $extract_middle 30.0]} [format "dux_clk at %.0f um, middle of the extract row" [dict get $pin_x dux_clk]]

# ROUTING LAYERS
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
check {[$max_layer getName] eq "met4"} "signal routing stops at [$max_layer getName]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 4} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "no signal wire above met4 ($high_wires found)"

# POWER
set supply_layers {}
set supply_pins 0
set supply_pins_off_edge 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    check 0 "supply net $name exists"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne "met4" || ([$box yMin] != [$die yMin] && [$box yMax] != [$die yMax])} {
          incr supply_pins_off_edge
        }
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check {$supply_layers eq {met1 met4 met5}} "supply wires on met1, met4 and met5 ($supply_layers)"
check {$supply_pins > 0 && $supply_pins_off_edge == 0} "supply pins are met4 strap ends on the north and south edges ($supply_pins pins, $supply_pins_off_edge elsewhere)"

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
check {$unconnected == 0} "every supply pin connected ($unconnected open)"

# SCAN CHAINS
# Each chain is traced from scan_in through SCD and Q to scan_out. Its
# registers must share one clock domain, traced from their clock pins to a
# functional clock port, and the domains must match the plan.
set chain_plan {rx_clk 4 tx_clk 2 axi_clk 1 dux_clk 1}

proc clock_ports {net} {
  global clock_cache
  set key [$net getName]
  if {[info exists clock_cache($key)]} {
    return $clock_cache($key)
  }
  set clock_cache($key) {}
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getName] in {rx_clk tx_clk axi_clk dux_clk}} {
      lappend found [$port getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {[regexp {dlclkp} [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isBlock] || $clocked} {
      continue
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[clock_ports [$input getNet]]
      }
    }
  }
  set clock_cache($key) [lsort -unique $found]
  return $clock_cache($key)
}

proc register_domain {inst} {
  return [clock_ports [[$inst findITerm CLK] getNet]]
}

# The next link of a chain from a net: the scan flop whose SCD it drives, or
# the scan_out port, found through any buffers that repair inserted.
proc next_in_chain {net end {depth 0}} {
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  if {[lsearch -exact [$net getBTerms] $end] >= 0} {
    return [list port $end]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list register [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
      set found [next_in_chain [[$inst findITerm X] getNet] $end [expr {$depth + 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set scan_registers 0
foreach inst [$block getInsts] {
  if {[regexp {__s[e]?df} [[$inst getMaster] getName]]} {
    incr scan_registers
  }
}

set chained 0
set domains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $end eq "NULL"} {
    check 0 "scan ports of chain $chain exist"
    continue
  }
  set net [$port getNet]
  set length 0
  set chain_domains {}
  set last ""
  set reached 0
  while {1} {
    lassign [next_in_chain $net $end] kind next
    if {$kind eq "port"} {
      set reached 1
      break
    }
    if {$kind eq "" || [incr length] > 20000} {
      break
    }
    lappend chain_domains {*}[register_domain $next]
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set chain_domains [lsort -unique $chain_domains]
  check {$reached && $length > 0 && [llength $chain_domains] == 1} "chain $chain: $length registers from scan_in to scan_out in {$chain_domains}"
  if {$reached && [llength $chain_domains] == 1} {
    dict incr domains [lindex $chain_domains 0]
    incr chained $length
  }
  if {$last ne ""} {
    set first_stage 0
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[regexp {__conb_} [[$driver getMaster] getName]]} {
          set first_stage 1
        } elseif {[regexp {__s?e?df} [[$driver getMaster] getName]] && [register_domain $driver] ne $chain_domains} {
          set first_stage 1
        }
      }
    }
    check {!$first_stage} "chain $chain does not end on a synchronizer's first stage"
  }
}
foreach {domain chains} $chain_plan {
  set found [expr {[dict exists $domains $domain] ? [dict get $domains $domain] : 0}]
  check {$found == $chains} "$chains chains in $domain ($found found)"
}
check {$chained == $scan_registers} "every scan register in a chain ($chained of $scan_registers)"

set plain_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__e?df[a-z]+_} [$master getName]] && ![regexp {^u_(rx|tx)_occ\.} [$inst getName]]} {
    lappend plain_registers [$inst getName]
  }
}
check {[llength $plain_registers] == 0} "only the clock controllers keep plain registers ([llength $plain_registers] others: [lrange $plain_registers 0 4])"

puts ""
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
