include = "signoff/dunlin_fxu.limits.toml"
design = "design.json"

# tx_clk and axi_clk come from one source with rising edges aligned
related_clocks = [["tx_clk", "axi_clk"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
# One SDC serves all three, branching on SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/dunlin_fxu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dunlin_fxu.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dunlin_fxu.sdc"]

# MACROS
# The flow places the SRAMs from run-time copies of their LEFs that add an
# antenna gate area to every input. The testbench models stand in for the
# kit's Verilog, which prints on every access.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = [
  "u_fwd_sram.u_macro_*/addr0*",
  "u_fwd_sram.u_macro_*/addr1*",
  "u_fwd_sram.u_macro_*/wmask0*",
  "u_ext_sram.u_macro_*/addr0*",
  "u_ext_sram.u_macro_*/addr1*",
  "u_ext_sram.u_macro_*/wmask0*",
]
reason = "the views limit the address and mask buses to 0.04 ns, the top of their characterized range, which no sky130hd driver meets at the slow corner; the flow repairs them to 0.5 ns, the views' default for their other inputs, and tests/sram_slew checks that figure; the SDC can set a limit on ports and the design only, so it holds them to the standard cells' 1.5 ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after floorplanning and the chains are stitched by location after global placement; scan_out stands tied low in the RTL"

# CROSSINGS
# Registers go by their output nets in the flat netlist, which take the
# highest name of the net (fwd_wptr_gray for the forward writer's pointer).
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "the rx_clk and tx_clk chains end at scan_out, which changes on the capture pulses; the tester strobes it only in shift, after scan_en has risen and the pulses have stopped"

[[crossing]]
scheme = "synchroniser"
from = ["fwd_wptr_gray", "fwd_rptr_gray", "ext_wptr_gray", "ext_rptr_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing per write or read, each bit through an fxu_sync"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_fwd_fifo_reset.a_seen",
  "u_fwd_fifo_reset.b_seen",
  "u_ext_fifo_reset.a_seen",
  "u_ext_fifo_reset.b_seen",
]
reason = "FIFO reset handshake: each catch flop is read through an fxu_sync by its own side and echoed back through another to the side that was reset, and stays set until that side has been flushed"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_fwd_fifo_reset.a_busy",
  "u_fwd_fifo_reset.b_busy",
  "u_ext_fifo_reset.a_busy",
  "u_ext_fifo_reset.b_busy",
]
reason = "FIFO reset handshake: each side's busy level is set by that side's own synchronized reset, which stays asserted while its clock is stopped, and clears once the acknowledge is seen; it reaches the other side through an fxu_sync and holds that side's flush until it has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset_sync.released", "u_dux_reset_sync.released"]
to = ["u_control.u_axi_regs.u_rx_released_sync.meta", "u_control.u_axi_regs.u_dux_released_sync.meta"]
modes = ["func"]
reason = "the rx and dux domain resets after their own synchronizers, levels that stay asserted while that domain's clock is stopped, are each sampled in axi_clk by an fxu_sync; together with the caught raw reset they give the STATUS bits and decide whether commits and counter reads start or are abandoned. tx_clk and axi_clk are related, so the tx one is no crossing in func, and in test mode each of them is the raw reset"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_control.rx_timing_request_n",
  "u_control.tx_timing_request_n",
  "u_control.match_request_n",
  "u_control.rx_counter_request_n",
  "u_control.tx_counter_request_n",
  "u_control.rx_timing_acknowledge",
  "u_control.tx_timing_acknowledge",
  "u_control.match_acknowledge",
  "u_control.rx_counter_acknowledge",
  "u_control.tx_counter_acknowledge",
]
reason = "commit and counter-read requests and their acknowledges, levels held until answered; the tx_clk ones cross only in capture, where axi_clk runs on scan_clk"

[[crossing]]
scheme = "qualified"
from = [
  "u_control.rx_timing_hold",
  "u_control.tx_timing_hold",
  "match_load_index",
  "match_load_valid",
  "match_load_value",
  "match_load_mask",
  "match_load_forward",
  "match_load_local",
]
reason = "commit hold registers stay stable while the request is raised, and the shadows load through a clock gate or strobe enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.rx_counter_select", "u_control.rx_counter_copy", "u_control.tx_counter_copy"]
reason = "counter reads: the select is stable while the request is raised and the copy loads on the synchronized request; the copy is stable until the synchronized acknowledge lets axi_rdata take it"

[[crossing]]
scheme = "qualified"
from = ["u_rx_path.u_fwd_writer.map_*", "u_rx_path.u_ext_writer.map_*"]
reason = "the forward reader takes a map entry only when it advances, and advances only below the synchronized write pointer. The extract reader samples the entry at its read pointer on every dux_clk edge, so in a pause it can catch the writer's last, unpublished word while its end and error bits are written, but that capture is used only in the cycle after an issued read, whose entry lies below the synchronized write pointer and is stable"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "tx_rst_n", "dux_rst_n"]
to = [
  "u_fwd_fifo_reset.a_seen",
  "u_fwd_fifo_reset.b_seen",
  "u_ext_fifo_reset.a_seen",
  "u_ext_fifo_reset.b_seen",
]
modes = ["func"]
reason = "the FIFO reset catch flop is set by the other side's raw reset and cleared only while its own side is flushed, and is read only through fxu_sync instances. After a reset shorter than about three cycles of its own clock the hold loop keeps it set, so the release of the set changes nothing. After a longer reset its side has already synchronized the flop and raised its flush, so the flop's D input is 0 and the release of the set can meet a clock edge. That is safe because the flop is read only through fxu_sync pairs and its clear condition (the synchronized request and the flush) holds for two more cycles, so it settles to 0"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "tx_rst_n"]
to = [
  "u_rx_occ.scan_en_last",
  "u_rx_occ.pulses_left",
  "u_tx_occ.scan_en_last",
  "u_tx_occ.pulses_left",
]
modes = ["func"]
reason = "the capture controller counters take the raw reset, and with scan_en held low in functional operation they stay at their reset values, so the release changes nothing"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n", "axi_rst_n", "dux_rst_n"]
modes = ["func"]
reason = "each raw reset is released through an fxu_reset_sync in every domain that it reaches"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "tx_rst_n", "axi_rst_n", "dux_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode each reset synchronizer passes the raw reset straight to its domain so that the tester controls it, and the tester holds the resets still during shift and capture"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the slave answers every access OKAY, an unmapped address included"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "registers are 4-byte aligned, so address bits 1:0 are ignored, and no register is protected, so the protection types are ignored"

# POWER
[power]
workload = "test=workload"
