{
  "top": "alc_channel",
  "files": [
    "rtl/alc_pkg.sv",
    "rtl/alc_twiddle_rom.sv",
    "rtl/alc_sync.sv",
    "rtl/alc_reset_sync.sv",
    "rtl/alc_clock_mux.sv",
    "rtl/alc_clock_gate.sv",
    "rtl/alc_sram_2p256x32.sv",
    "rtl/alc_elastic.sv",
    "rtl/alc_lane_rx.sv",
    "rtl/alc_gain_table.sv",
    "rtl/alc_gain.sv",
    "rtl/alc_delay_line.sv",
    "rtl/alc_subband.sv",
    "rtl/alc_level_loop.sv",
    "rtl/alc_cubic.sv",
    "rtl/alc_channel_regs.sv",
    "rtl/alc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk",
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brodnica_alc_tb",
    "files": [
      "rtl/alc_pkg.sv",
      "rtl/alc_twiddle_rom.sv",
      "rtl/alc_sync.sv",
      "rtl/alc_reset_sync.sv",
      "rtl/alc_clock_mux.sv",
      "rtl/alc_clock_gate.sv",
      "rtl/alc_sram_2p256x32.sv",
      "rtl/alc_elastic.sv",
      "rtl/alc_lane_rx.sv",
      "rtl/alc_gain_table.sv",
      "rtl/alc_gain.sv",
      "rtl/alc_delay_line.sv",
      "rtl/alc_subband.sv",
      "rtl/alc_level_loop.sv",
      "rtl/alc_cubic.sv",
      "rtl/alc_channel_regs.sv",
      "rtl/alc_channel.sv",
      "rtl/alc_sram_1p256x64.sv",
      "rtl/alc_config.sv",
      "rtl/alc_deskew.sv",
      "rtl/alc_adapt.sv",
      "rtl/brodnica_alc.sv",
      "tb/alc_bench_pkg.sv",
      "tb/brodnica_alc_tb.sv"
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
    ],
    "instance": "dut.u_ch0"
  },
  "spec": "doc/specification.rst",
  "model": "model/alc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/alc_channel/config.mk",
    "sdc": [
      "constraints/alc_channel.func.sdc"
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
