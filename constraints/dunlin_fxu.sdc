# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow reads the file without it
# and gets func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "dunlin_fxu.sdc: unknown mode '$mode' (func, shift or capture)"
}

# CASE ANALYSIS
# test_mode and scan_en select the clock at every domain mux and capture
# controller, so each mode holds them at its own values.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# CLOCKS
# rx_clk and tx_clk are defined in shift too, where they clock only the two
# capture controllers.
create_clock -name rx_clk -period 12.8 [get_ports rx_clk]
create_clock -name tx_clk -period 12.8 [get_ports tx_clk]
if {$mode eq "func"} {
  create_clock -name axi_clk -period 25.6 [get_ports axi_clk]
  create_clock -name dux_clk -period 16.276 [get_ports dux_clk]
} else {
  create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
}

# In shift every register runs on scan_clk through the tree of its own
# domain, and the four trees differ by up to 2.6 ns at ss. A clock generated
# at each domain selector, an inner pin, names its tree, so that port budgets
# count from that domain's registers and paths between domains can be bounded
# like the functional crossings.
if {$mode eq "shift"} {
  foreach {name selector} {
    shift_rx u_rx_occ.u_test_mux.u_cell/X
    shift_tx u_tx_occ.u_test_mux.u_cell/X
    shift_axi u_axi_clk_mux.u_cell/X
    shift_dux u_dux_clk_mux.u_cell/X
  } {
    # The shift clock of one domain's tree, at its selector
    create_generated_clock -name $name -source [get_ports scan_clk] -combinational [get_pins $selector]
  }
}
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock of each domain's registers in this mode
switch $mode {
  func    { array set domain_clock {rx rx_clk tx tx_clk axi axi_clk dux dux_clk} }
  shift   { array set domain_clock {rx shift_rx tx shift_tx axi shift_axi dux shift_dux} }
  capture { array set domain_clock {rx rx_clk tx tx_clk axi scan_clk dux scan_clk} }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ELECTRICAL LIMITS
# The design limit is the standard cells' own 1.5 ns. The SRAM views limit
# addr0, addr1 and wmask0 to 0.04 ns, the top of their characterized range,
# which no sky130hd driver meets at the slow corner. The flow's copy of the
# views holds those pins to 0.5 ns, the views' default for their other
# inputs. OpenSTA takes set_max_transition on ports, clocks and the design
# only (STA-0100 on a pin), so the 0.5 ns cannot be set on the pins here;
# tests/sram_slew checks it on the final database instead.
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, which stands in at every corner.
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# UPSTREAM PCS
set rx_inputs [get_ports {rx_data[*] rx_ctrl[*]}]
set rx_budget [expr {$domain_clock(rx) eq "rx_clk" ? 5.1 : 12.8}]
set outside [at_mean_arrival $domain_clock(rx)]
set_input_delay {*}$outside -max $rx_budget $rx_inputs
set_input_delay {*}$outside -min 0.0 $rx_inputs

# DOWNSTREAM PCS
set tx_outputs [get_ports {tx_data[*] tx_ctrl[*]}]
set tx_budget [expr {$domain_clock(tx) eq "tx_clk" ? 5.8 : 12.8}]
set outside [at_mean_arrival $domain_clock(tx)]
set_output_delay {*}$outside -max $tx_budget $tx_outputs
set_output_delay {*}$outside -min 0.0 $tx_outputs

# EXTRACT STREAM
set ext_inputs [get_ports ext_ready]
set ext_outputs [get_ports {ext_valid ext_data[*] ext_start ext_end ext_error}]
set ext_budget [expr {$domain_clock(dux) eq "dux_clk" ? 7.3 : 12.8}]
set outside [at_mean_arrival $domain_clock(dux)]
set_input_delay {*}$outside -max $ext_budget $ext_inputs
set_input_delay {*}$outside -min 0.0 $ext_inputs
set_output_delay {*}$outside -max $ext_budget $ext_outputs
set_output_delay {*}$outside -min 0.0 $ext_outputs

# AXI4-LITE
set axi_inputs [get_ports {
  axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
  axi_bready axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready
}]
set axi_outputs [get_ports {
  axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*]
  axi_rresp[*] axi_rvalid
}]
set outside [at_mean_arrival $domain_clock(axi)]
set_input_delay {*}$outside -max 12.8 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 12.8 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# SCAN
# The chains are stitched after global placement. Until then the scan ports
# reach no register, and the bounds on the chain ends are left out.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set chains_stitched [expr {[llength [get_fanout -from $scan_inputs -endpoints_only -flat]] > 0}]

if {$mode eq "shift"} {
  # Chains 0 to 3 are rx_clk's, 4 and 5 tx_clk's, 6 axi_clk's and 7 dux_clk's.
  foreach {domain chains} {rx {0 1 2 3} tx {4 5} axi {6} dux {7}} {
    set outside [at_mean_arrival $domain_clock($domain)]
    set chain_inputs [get_ports [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]
    set chain_outputs [get_ports [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]
    set_input_delay {*}$outside -max 12.8 $chain_inputs
    set_input_delay {*}$outside -min 0.0 $chain_inputs
    set_output_delay {*}$outside -max 12.8 $chain_outputs
    set_output_delay {*}$outside -min 0.0 $chain_outputs
  }
}

if {$mode eq "capture"} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 12.8 $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max 12.8 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

if {$mode eq "func" && $chains_stitched} {
  # With scan_en low no flop loads its scan input and the tester is absent,
  # so the chain ends are bounded like asynchronous pins.
  set_max_delay 12.0 -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs
  set_max_delay 12.0 -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}

if {$mode eq "capture" && $chains_stitched} {
  # The rx_clk and tx_clk chains capture on their own pulses while the tester
  # drives and strobes the ports on scan_clk. The chain ends get the crossing
  # bound of 12.0 ns on top of the 12.8 ns port budget.
  set_max_delay 24.8 -ignore_clock_latency -from $scan_inputs -to [get_clocks {rx_clk tx_clk}]
  set_false_path -hold -from $scan_inputs -to [get_clocks {rx_clk tx_clk}]
  set_max_delay 24.8 -ignore_clock_latency -from [get_clocks {rx_clk tx_clk}] -to $scan_outputs
  set_false_path -hold -from [get_clocks {rx_clk tx_clk}] -to $scan_outputs
}

# RESETS
# Each raw reset is asserted asynchronously and released through its domain's
# synchronizer. rx_rst_n, tx_rst_n and dux_rst_n also set the catch flops of the
# FIFO reset handshakes in rx_clk or tx_clk, so they get the 12.0 ns crossing
# bound. axi_rst_n stays in its own domain and gets 25.6 ns less 0.8 ns.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n dux_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n dux_rst_n}]
set_max_delay 24.8 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# CROSSINGS
# Gray pointers, map reads below a synchronized pointer, configuration and
# counter bundles behind a request and acknowledge, and reset handshakes.
# Each is bounded by the shorter period less 0.8 ns of launch skew, so a Gray
# pointer that steps every 12.8 ns never has two changes in flight. Hold is
# not checked because the receiving flop resolves either value.
if {$mode in {func capture}} {
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk]
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks rx_clk]
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk]
}

if {$mode eq "func"} {
  # Extract FIFO and configuration, bounded by rx_clk
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks dux_clk]
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks dux_clk]
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks dux_clk] -to [get_clocks rx_clk]
  set_false_path -hold -from [get_clocks dux_clk] -to [get_clocks rx_clk]
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks rx_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks rx_clk]
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks axi_clk]

  # dux reset level toward STATUS, dux_clk less 0.8 ns and rounded down
  set_max_delay 15.4 -ignore_clock_latency -from [get_clocks dux_clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks dux_clk] -to [get_clocks axi_clk]
}

if {$mode eq "capture"} {
  # The axi_clk and dux_clk domains capture on scan_clk, so their paths to and
  # from rx_clk and tx_clk become crossings of this mode, tx_clk to axi_clk
  # included.
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks scan_clk]
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks rx_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks rx_clk]
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks scan_clk]
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tx_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tx_clk]
}

if {$mode eq "shift"} {
  # With scan_en high every scan flop loads SCD, and each chain stays inside
  # one domain (both held by tests/scan/run.sh), so a path from one domain's
  # registers to another's ends on a D pin that loads nothing in this mode.
  # It keeps the 12.0 ns bound of the functional crossings and no hold check.
  # This holds for tx_clk and axi_clk too, whose trees are balanced in func
  # by delay cells on the axi_clk selector's functional input alone.
  foreach {from to} {
    shift_rx shift_tx  shift_tx shift_rx
    shift_rx shift_dux  shift_dux shift_rx
    shift_rx shift_axi  shift_axi shift_rx
    shift_tx shift_axi  shift_axi shift_tx
  } {
    # Bound of a path between domains in shift, which loads nothing
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # No hold check on it, because no register captures it in shift
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
