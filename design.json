{
  "top": "tse",
  "files": [
    "rtl/tse_sync.sv",
    "rtl/tse_reset_sync.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_fifo.sv",
    "rtl/tse_sram_512x32.sv",
    "rtl/tse_sram_64x64.sv",
    "rtl/tse_sram_512x64.sv",
    "rtl/tse_cdc.sv",
    "rtl/tse_apb.sv",
    "rtl/tse_input.sv",
    "rtl/tse_cmac.sv",
    "rtl/tse_mf.sv",
    "rtl/tse_cordic.sv",
    "rtl/tse_angle.sv",
    "rtl/tse_peak.sv",
    "rtl/tse_fft.sv",
    "rtl/tse_log2.sv",
    "rtl/tse_correct.sv",
    "rtl/tse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tse_tb",
    "files": ["tb/tse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=angle_backpressure", "+test=target_backpressure", "+test=pings",
                 "+test=resets +seed=3", "+test=config +seed=5", "+test=tables +seed=2", "+test=overrun +seed=4",
                 "+test=random +seed=7", "+test=queue", "+test=race", "+test=scan_reset +pclk_ns=40"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tse_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/tse.sdc"]},
  "goal": {"figure": "bench_sample_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Quantization Effects in Digital Filters (Weinstein, 1969)"]}
}
