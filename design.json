{
  "top": "dunlin_fxu",
  "files": [
    "rtl/fxu_axi_regs.sv",
    "rtl/fxu_clock_gate.sv",
    "rtl/fxu_clock_mux.sv",
    "rtl/fxu_config_rx.sv",
    "rtl/fxu_config_tx.sv",
    "rtl/fxu_control.sv",
    "rtl/fxu_counter_bank.sv",
    "rtl/fxu_cplane_rewriter.sv",
    "rtl/fxu_ext_reader.sv",
    "rtl/fxu_ext_writer.sv",
    "rtl/fxu_fifo_reset.sv",
    "rtl/fxu_fwd_reader.sv",
    "rtl/fxu_fwd_writer.sv",
    "rtl/fxu_match_table.sv",
    "rtl/fxu_occ.sv",
    "rtl/fxu_reset_sync.sv",
    "rtl/fxu_rx_fcs.sv",
    "rtl/fxu_rx_parser.sv",
    "rtl/fxu_rx_path.sv",
    "rtl/fxu_sram_ext.sv",
    "rtl/fxu_sram_fwd.sv",
    "rtl/fxu_sync.sv",
    "rtl/fxu_tx_framer.sv",
    "rtl/fxu_tx_path.sv",
    "rtl/dunlin_fxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "tx_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "axi_clk",
      "period_ns": 25.6,
      "target_ns": 25.6
    },
    {
      "port": "dux_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dux_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunlin_fxu_tb",
    "files": [
      "model/fxu_model_pkg.sv",
      "tb/dunlin_fxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=hop_mid",
      "+test=hop_max",
      "+test=reset_rx",
      "+test=reset_tx_dux",
      "+test=reset_axi",
      "+test=errors",
      "+test=tags",
      "+test=cplane",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fxu_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dunlin_fxu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
