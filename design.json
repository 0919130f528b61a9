{
  "top": "wsl_top",
  "files": [
    "rtl/wsl_pkg.sv",
    "rtl/wsl_axi_regs.sv",
    "rtl/wsl_band.sv",
    "rtl/wsl_band_agen.sv",
    "rtl/wsl_band_config.sv",
    "rtl/wsl_band_cutter.sv",
    "rtl/wsl_band_history.sv",
    "rtl/wsl_band_link.sv",
    "rtl/wsl_band_slab_fifo.sv",
    "rtl/wsl_clock_gate.sv",
    "rtl/wsl_clock_mux.sv",
    "rtl/wsl_clock_reset.sv",
    "rtl/wsl_config_sync.sv",
    "rtl/wsl_crossbar.sv",
    "rtl/wsl_crossbar_landing.sv",
    "rtl/wsl_crossbar_port.sv",
    "rtl/wsl_distributor.sv",
    "rtl/wsl_ingress.sv",
    "rtl/wsl_release_scoreboard.sv",
    "rtl/wsl_spine_pipe.sv",
    "rtl/wsl_sram_256x128.sv",
    "rtl/wsl_top.sv",
    "rtl/wsl_window_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk_p0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_p1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_p2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_p3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wsl_tb",
    "files": [
      "tb/wsl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unicast",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=history_full",
      "+test=extremes",
      "+test=starve",
      "+test=live_config",
      "+test=shift",
      "+test=axi",
      "+test=golden",
      "+test=framing",
      "+test=barrier"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wsl_model.py",
  "macros": [
    "fakeram_256x128",
    "wsl_band"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wsl_top/common.mk",
    "sdc": [
      "constraints/wsl_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
