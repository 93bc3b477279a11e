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
reason = "the views limit the address and mask buses to 0.04 ns, the top of their characterized range, which no sky130hd driver meets at the slow corner; the SDC holds them to 0.5 ns, the views' default for their other inputs"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after floorplanning and the chains are stitched by location after global placement; scan_out stands tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = [
  "u_rx_path.u_fwd_writer.fwd_wptr_gray",
  "u_tx_path.u_fwd_reader.fwd_rptr_gray",
  "u_rx_path.u_ext_writer.ext_wptr_gray",
  "u_ext_reader.ext_rptr_gray",
]
reason = "FIFO pointers cross in Gray code, one bit changing per write or read, each bit through an fxu_sync"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_fwd_fifo_reset.a_busy",
  "u_fwd_fifo_reset.a_ack",
  "u_fwd_fifo_reset.a_seen",
  "u_fwd_fifo_reset.b_busy",
  "u_fwd_fifo_reset.b_ack",
  "u_fwd_fifo_reset.b_seen",
  "u_ext_fifo_reset.a_busy",
  "u_ext_fifo_reset.a_ack",
  "u_ext_fifo_reset.a_seen",
  "u_ext_fifo_reset.b_busy",
  "u_ext_fifo_reset.b_ack",
  "u_ext_fifo_reset.b_seen",
]
reason = "FIFO reset handshake: request, busy and acknowledge levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_control.u_axi_regs.*request_n",
  "u_control.u_config_rx.acknowledge",
  "u_control.u_config_tx.acknowledge",
  "u_control.u_rx_counters.acknowledge",
  "u_control.u_tx_counters.acknowledge",
]
reason = "commit and counter-read requests and their acknowledges, levels held until answered"

[[crossing]]
scheme = "qualified"
from = [
  "u_control.u_axi_regs.*_hold*",
  "u_control.u_axi_regs.match_hold*",
  "u_control.u_axi_regs.*counter_select",
  "u_control.u_rx_counters.copy",
  "u_control.u_tx_counters.copy",
]
reason = "configuration and counter bundles held stable while their request is raised, loaded through a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = [
  "u_rx_path.u_fwd_writer.map_*",
  "u_rx_path.u_ext_writer.map_*",
]
reason = "map entries are read only below the synchronized write pointer, so they are stable when taken"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n", "axi_rst_n", "dux_rst_n"]
modes = ["func"]
reason = "each raw reset is released through an fxu_reset_sync and caught by the FIFO reset handshake"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "tx_rst_n", "axi_rst_n", "dux_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode each reset synchronizer passes the raw reset straight to its domain so that the tester controls it, and the tester holds the resets still during shift and capture"

# POWER
[power]
workload = "test=workload"
