{
  "top": "ddc_channel",
  "files": [
    "rtl/ddc_sync.sv",
    "rtl/ddc_reset_sync.sv",
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_sram_1p_64x64.sv",
    "rtl/ddc_sram_1p_512x64.sv",
    "rtl/ddc_sram_1p_256x32.sv",
    "rtl/ddc_sram_2p_512x32.sv",
    "rtl/ddc_pixel_input.sv",
    "rtl/ddc_registration.sv",
    "rtl/ddc_histogram.sv",
    "rtl/ddc_fit_accumulate.sv",
    "rtl/ddc_fit_solver.sv",
    "rtl/ddc_fit_bank.sv",
    "rtl/ddc_delay_line.sv",
    "rtl/ddc_correction.sv",
    "rtl/ddc_event_queue.sv",
    "rtl/ddc_write_bus_pipe.sv",
    "rtl/ddc_apb_regs.sv",
    "rtl/ddc_handshake.sv",
    "rtl/ddc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ddc_channel_tb",
    "files": ["tb/ddc_channel_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +change=drop_clear",
      "+test=forwarding +change=drop_clear",
      "+test=registration +change=drop_clear",
      "+test=settings +change=drop_clear",
      "+test=table_drain +change=drop_clear",
      "+test=framing +change=drop_clear",
      "+test=late_fit +change=drop_clear",
      "+test=backpressure +change=drop_clear",
      "+test=resets +change=drop_clear",
      "+test=apb +change=drop_clear",
      "+test=boundaries +change=drop_clear",
      "+test=interpolation +change=drop_clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/ddc_channel_func.sdc"]},
  "goal": {"figure": "bench_pairs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
