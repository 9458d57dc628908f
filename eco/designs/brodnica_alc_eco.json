{
  "top": "brodnica_alc",
  "files": [
    "build/eco/tree/rtl/alc_pkg.sv",
    "build/eco/tree/rtl/alc_twiddle_rom.sv",
    "build/eco/tree/rtl/alc_sync.sv",
    "build/eco/tree/rtl/alc_reset_sync.sv",
    "build/eco/tree/rtl/alc_clock_mux.sv",
    "build/eco/tree/rtl/alc_clock_gate.sv",
    "build/eco/tree/rtl/alc_sram_2p256x32.sv",
    "build/eco/tree/rtl/alc_elastic.sv",
    "build/eco/tree/rtl/alc_lane_rx.sv",
    "build/eco/tree/rtl/alc_gain_table.sv",
    "build/eco/tree/rtl/alc_gain.sv",
    "build/eco/tree/rtl/alc_delay_line.sv",
    "build/eco/tree/rtl/alc_subband.sv",
    "build/eco/tree/rtl/alc_level_loop.sv",
    "build/eco/tree/rtl/alc_cubic.sv",
    "build/eco/tree/rtl/alc_channel_regs.sv",
    "build/eco/tree/rtl/alc_channel.sv",
    "build/eco/tree/rtl/alc_sram_1p256x64.sv",
    "build/eco/tree/rtl/alc_config.sv",
    "build/eco/tree/rtl/alc_deskew.sv",
    "build/eco/tree/rtl/alc_adapt.sv",
    "build/eco/tree/rtl/brodnica_alc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk0",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk1",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk2",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk3",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brodnica_alc_tb",
    "files": [
      "build/eco/tree/rtl/alc_pkg.sv",
      "build/eco/tree/rtl/alc_twiddle_rom.sv",
      "build/eco/tree/rtl/alc_sync.sv",
      "build/eco/tree/rtl/alc_reset_sync.sv",
      "build/eco/tree/rtl/alc_clock_mux.sv",
      "build/eco/tree/rtl/alc_clock_gate.sv",
      "build/eco/tree/rtl/alc_sram_2p256x32.sv",
      "build/eco/tree/rtl/alc_elastic.sv",
      "build/eco/tree/rtl/alc_lane_rx.sv",
      "build/eco/tree/rtl/alc_gain_table.sv",
      "build/eco/tree/rtl/alc_gain.sv",
      "build/eco/tree/rtl/alc_delay_line.sv",
      "build/eco/tree/rtl/alc_subband.sv",
      "build/eco/tree/rtl/alc_level_loop.sv",
      "build/eco/tree/rtl/alc_cubic.sv",
      "build/eco/tree/rtl/alc_channel_regs.sv",
      "build/eco/tree/rtl/alc_channel.sv",
      "build/eco/tree/rtl/alc_sram_1p256x64.sv",
      "build/eco/tree/rtl/alc_config.sv",
      "build/eco/tree/rtl/alc_deskew.sv",
      "build/eco/tree/rtl/alc_adapt.sv",
      "build/eco/tree/rtl/brodnica_alc.sv",
      "build/eco/tree/tb/alc_bench_pkg.sv",
      "build/eco/tree/tb/brodnica_alc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=configuration",
      "+test=deskew",
      "+test=reset",
      "+test=adaptation",
      "+test=capture",
      "+test=detector",
      "+test=limits",
      "+test=bins",
      "+test=coefficients",
      "+test=lanes",
      "+test=clock_loss"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "alc_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/brodnica_alc/config.mk",
    "sdc": [
      "constraints/brodnica_alc.func.sdc"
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
