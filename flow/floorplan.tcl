source flow/setup.tcl

read_physical_views
read_verilog $build_dir/synth.v
link_design dunlin_fxu
link_settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite unithd]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc snap {value pitch {offset 0.0}} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc snap_up {value pitch {offset 0.0}} {
  return [expr {$offset + $pitch * ceil(($value - $offset) / $pitch - 1e-6)}]
}

# MACROS BY MASTER
# Bank order follows the instance names inside the wrappers (u_macro_0 to
# u_macro_3), so bank 0 is placed westmost in each row.
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 4} {
    error "expected four $master_name macros, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set forward_macros [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set extract_macros [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
set forward_master [[lindex $forward_macros 0] getMaster]
set extract_master [[lindex $extract_macros 0] getMaster]
set forward_width [ord::dbu_to_microns [$forward_master getWidth]]
set forward_height [ord::dbu_to_microns [$forward_master getHeight]]
set extract_width [ord::dbu_to_microns [$extract_master getWidth]]
set extract_height [ord::dbu_to_microns [$extract_master getHeight]]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The height is fixed by the two macro rows and the three channels. The width
# came from the frozen RTL's area at 46% starting utilization, (cells +
# macros) / core, and the outline has been final since then, so a later RTL
# change moves the utilization, which the floorplan check holds to 46 +/- 0.5%,
# and never the outline.
set frozen_core_width 4234.3
set inset_x [expr {22 * $site_width}]
set inset_y [expr {4 * $row_height}]
set south_channel 125.0            ;# tx_clk read capture, AXI slave
set middle_channel 160.0           ;# rx_clk write staging, maps, pointers
set north_channel 90.0             ;# dux_clk read capture, skid
set forward_west 600.0             ;# receive front end west of the forward row
set macro_spacing 60.0
set halo 6.0

# Macro tops sit 0.8 um above a multiple of the 6.9 um routing gcell, which
# leaves the partly covered gcell above each macro nearly free.
proc gcell_top {bottom height} {
  set top [expr {$bottom + $height}]
  set top [expr {6.9 * ceil(($top - 0.8) / 6.9) + 0.8}]
  return [expr {round(($top - $height) * 200) / 200.0}]
}

set forward_y [gcell_top [expr {$inset_y + $south_channel}] $forward_height]
set extract_y [gcell_top [expr {$forward_y + $forward_height + $middle_channel}] $extract_height]
set core_top [expr {$extract_y + $extract_height + $north_channel}]
set rows [expr {int(ceil(($core_top - $inset_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $inset_y}]

set core_width [expr {$site_width * round($frozen_core_width / $site_width)}]
set die_width [expr {$core_width + 2 * $inset_x}]

set forward_east [expr {$forward_west + 4 * $forward_width + 3 * $macro_spacing}]
if {$die_width - $forward_east < 400.0} {
  error "outline $die_width um leaves [expr {$die_width - $forward_east}] um east of the forward row"
}

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# MACRO PLACEMENT
# The forward row is mirrored so that port 0 (write) faces north into the
# middle channel. The extract row stands in R0 with port 0 facing south.
proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

set x [snap [expr {$inset_x + $forward_west}] $site_width $inset_x]
foreach inst $forward_macros {
  place_macro $inst $x $forward_y MX
  set x [snap_up [expr {$x + $forward_width + $macro_spacing}] $site_width $inset_x]
}

set x [snap [expr {$inset_x + $forward_west}] $site_width $inset_x]
foreach inst $extract_macros {
  place_macro $inst $x $extract_y R0
  set x [snap_up [expr {$x + $extract_width + $macro_spacing}] $site_width $inset_x]
}

# CHANNEL BLOCKAGES
# Soft blockages keep the placer out of the gaps between macros, whose mouths
# would otherwise overflow in global routing. The 200 um of each gap next to
# the port 0 edge stays open: the address, chip-select and clock pins of both
# neighbours are there, and their drivers need sites beside them.
set pin_window 200.0
foreach row [list $forward_macros $extract_macros] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set box [$left getBBox]
    set x0 [ord::dbu_to_microns [$box xMax]]
    set x1 [ord::dbu_to_microns [[$right getBBox] xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$left getOrient] eq "MX"} {
      set y1 [expr {$y1 - $pin_window}]
    } else {
      set y0 [expr {$y0 + $pin_window}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# PINS
# North and south pins are on met2 and west and east pins on met3, each on a
# routing track.
proc pin_at {name edge offset} {
  global die_width die_height
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  switch $edge {
    west  { place_pin -pin_name $name -layer met3 -location [list 0 [snap $offset 0.68 0.34]] -pin_size {1.0 0.3} -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer met3 -location [list $die_width [snap $offset 0.68 0.34]] -pin_size {1.0 0.3} -force_to_die_boundary }
    south { place_pin -pin_name $name -layer met2 -location [list [snap $offset 0.46 0.23] 0] -pin_size {0.28 1.0} -force_to_die_boundary }
    north { place_pin -pin_name $name -layer met2 -location [list [snap $offset 0.46 0.23] $die_height] -pin_size {0.28 1.0} -force_to_die_boundary }
  }
}

proc pin_row {names edge first step} {
  set offset $first
  foreach name $names {
    pin_at $name $edge $offset
    set offset [expr {$offset + $step}]
  }
  return $offset
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Each lane's eight data bits sit beside its control bit, lane 0 southmost.
proc lanes {data control} {
  set names {}
  for {set lane 0} {$lane < 16} {incr lane} {
    lappend names {*}[bus $data [expr {8 * $lane + 7}] [expr {8 * $lane}]] "$control\[$lane\]"
  }
  return $names
}

set lane_pitch 7.48
set lane_span [expr {143 * $lane_pitch}]
set lane_first [expr {($die_height - $lane_span) / 2.0}]
pin_row [lanes rx_data rx_ctrl] west $lane_first $lane_pitch
pin_row [lanes tx_data tx_ctrl] east $lane_first $lane_pitch

# Each 32-bit slice of ext_data leaves the die straight above the dout1 pins
# of the extract macro that holds it.
foreach inst $extract_macros bank {0 1 2 3} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin_box [[$inst findITerm "dout1\[$bit\]"] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    pin_at "ext_data\[[expr {32 * $bank + $bit}]\]" north $x
  }
}

# dux_clk enters at the middle of the extract row, which is the middle of its
# domain, with the stream's control pins beside it.
set pitch 2.76
set left [[lindex $extract_macros 1] getBBox]
set right [[lindex $extract_macros 2] getBBox]
set dux_x [expr {([ord::dbu_to_microns [$left xMax]] + [ord::dbu_to_microns [$right xMin]]) / 2.0}]
pin_row {ext_valid ext_start ext_end ext_error} north [expr {$dux_x - 4 * $pitch}] $pitch
pin_at dux_clk north $dux_x
pin_row {ext_ready} north [expr {$dux_x + 2 * $pitch}] $pitch

# rx_clk enters at a third of the south edge, below the middle of the receive
# logic. tx_clk and axi_clk enter side by side at the middle of the tx_clk
# domain, which spans from the forward row to the east edge.
set rx_x [expr {$die_width / 3.0}]
pin_at rx_clk south $rx_x
pin_at rx_rst_n south [expr {$rx_x + $pitch}]

set tx_x [expr {($inset_x + $forward_west + $die_width) / 2.0}]
pin_at tx_clk south $tx_x
pin_at axi_clk south [expr {$tx_x + 2 * $pitch}]
pin_row {tx_rst_n axi_rst_n dux_rst_n} south [expr {$tx_x + 4 * $pitch}] $pitch

set axi_write [concat \
  [bus axi_awaddr 11] [bus axi_awprot 2] axi_awvalid axi_awready \
  [bus axi_wdata 31] [bus axi_wstrb 3] axi_wvalid axi_wready \
  [bus axi_bresp 1] axi_bvalid axi_bready]
set axi_read [concat \
  [bus axi_araddr 11] [bus axi_arprot 2] axi_arvalid axi_arready \
  [bus axi_rdata 31] [bus axi_rresp 1] axi_rvalid axi_rready]
set axi_gap 20.0
pin_row [lreverse $axi_write] south [expr {$tx_x - $axi_gap}] -$pitch
pin_row $axi_read south [expr {$tx_x + $axi_gap + 6 * $pitch}] $pitch

# Test pins sit between the two controllers, which both take scan_clk.
set test_pins [concat scan_clk scan_en test_mode [bus scan_in 7] [bus scan_out 7]]
set test_x [expr {($rx_x + $tx_x - $axi_gap - [llength $axi_write] * $pitch) / 2.0}]
pin_row $test_pins south [expr {$test_x - [llength $test_pins] * $pitch / 2.0}] $pitch

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$port getBPins]] == 0 || [[lindex [$port getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# TAPS
# Rows are cut around each macro by the halo, which also keeps cells off the
# macro pins.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
stage_done $build_dir/2_1_floorplan.odb
