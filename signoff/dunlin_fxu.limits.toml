# Dunlin-FXU: the specification's limits for the flat block

kind = "block"
kit = "sky130hd"
cells = 72000                        # twice the 36,000-cell estimate

[limits]
ir_drop_pct = 3.0

# CORNERS
# ss 1.60 V 100 C for setup, ff for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# CLOCKS
[timing]
max_delay_ns = 25.6                  # one destination period, the longest being axi_clk

[[timing.clock]]
name = "rx_clk"
modes = ["func", "capture"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "tx_clk"
modes = ["func", "capture"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 25.6
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "dux_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# PORTS
[[timing.port]]
name = ["rx_data*", "rx_ctrl*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["tx_data*", "tx_ctrl*"]
modes = ["func", "capture"]
output_ns = [0.0, 5.8]
load_ff = 20

[[timing.port]]
name = ["ext_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 12.8]
output_ns = [0.0, 12.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 12.8]
output_ns = [0.0, 12.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 12.8]
output_ns = [0.0, 12.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# LAYERS AND POWER
[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# GOALS
[[goal]]
figure = "bench_latency_cycles"      # first word in to first word out at minimum hop delay
max = 17

[[goal]]
figure = "forward_rate"              # words forwarded per tx_clk cycle at minimum gap
value = "bench_forward_words / bench_forward_cycles"
min = 1.0

[[goal]]
figure = "extract_rate"              # words drained per dux_clk cycle from a backlog
value = "bench_extract_words / bench_extract_cycles"
min = 1.0

[[goal]]
figure = "bench_extract_drops"       # local messages lost at 75% local load
max = 0

[[goal]]
figure = "die_area_um2"              # the outline at RTL freeze, 4,254.54 x 1,213.12 um, from 46% starting utilization
max = 5161268
