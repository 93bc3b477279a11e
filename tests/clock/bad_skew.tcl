# A copy of the database with two clock delay cells ahead of the latest
# dux_clk register, so that the register arrives over 0.6 ns later than on
# the layout and the domain's skew goes past the limit.
source tests/clock/load_corner.tcl

proc late_arrival {pin} {
  sta::worst_slack -max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "bad_skew.tcl: no arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

# LATEST REGISTER
set target ""
set latest 0.0
foreach pin [all_registers -clock [get_clocks dux_clk] -clock_pins] {
  if {![string match "sky130_fd_sc_hd__*df*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [late_arrival $pin]
  if {$arrival > $latest} {
    set target $pin
    set latest $arrival
  }
}
if {$target eq ""} {
  error "bad_skew.tcl: no dux_clk register"
}

# DELAY CELLS
# One clkdlybuf4s50_1 adds only 0.49 ns at tt, so two are chained. They are
# placed on the register, so their nets have next to no wire and are left
# without parasitics.
set register [sta::sta_to_db_inst [get_cells -of_objects $target]]
lassign [$register getLocation] x y
foreach name {clock_delay_bad_1 clock_delay_bad_2} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $target \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name $name
}
set delayed [late_arrival $target]
puts [format "bad_skew: %s arrives at %.3f ns, %.3f ns before the delay cells" \
  [get_full_name $target] $delayed $latest]
if {$delayed - $latest <= 0.6} {
  error "bad_skew.tcl: the delay cells add only [format %.3f [expr {$delayed - $latest}]] ns"
}

write_db $::env(BAD_ODB)
puts "bad_skew: wrote $::env(BAD_ODB)"
