{
  "top": "rtb",
  "files": [
    "build/rtb_eco/src/rtl/rtb_pkg.sv",
    "build/rtb_eco/src/rtl/rtb_sync.sv",
    "build/rtb_eco/src/rtl/rtb_reset_sync.sv",
    "build/rtb_eco/src/rtl/rtb_clock_gate.sv",
    "build/rtb_eco/src/rtl/rtb_clock_select.sv",
    "build/rtb_eco/src/rtl/rtb_clock_or.sv",
    "build/rtb_eco/src/rtl/rtb_clock_mux.sv",
    "build/rtb_eco/src/rtl/rtb_sram_sp.sv",
    "build/rtb_eco/src/rtl/rtb_sram_2clk.sv",
    "build/rtb_eco/src/rtl/rtb_async_fifo.sv",
    "build/rtb_eco/src/rtl/rtb_passthrough.sv",
    "build/rtb_eco/src/rtl/rtb_apb_regs.sv",
    "build/rtb_eco/src/rtl/rtb_core_regs.sv",
    "build/rtb_eco/src/rtl/rtb_ingress.sv",
    "build/rtb_eco/src/rtl/rtb_comp_lane.sv",
    "build/rtb_eco/src/rtl/rtb_packer.sv",
    "build/rtb_eco/src/rtl/rtb_spill_path.sv",
    "build/rtb_eco/src/rtl/rtb_staging.sv",
    "build/rtb_eco/src/rtl/rtb_axi_master.sv",
    "build/rtb_eco/src/rtl/rtb_scheduler.sv",
    "build/rtb_eco/src/rtl/rtb_unpacker.sv",
    "build/rtb_eco/src/rtl/rtb_decomp_lane.sv",
    "build/rtb_eco/src/rtl/rtb_egress.sv",
    "build/rtb_eco/src/rtl/rtb_fill_path.sv",
    "build/rtb_eco/src/rtl/rtb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sys", "period_ns": 0.90909, "target_ns": 0.90909},
    {"port": "clk_lp", "period_ns": 1.66667, "target_ns": 1.66667},
    {"port": "nfi_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_nfi_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rtb_tb",
    "files": ["build/rtb_eco/src/tb/rtb_tb.sv"],
    "inc": ["build/rtb_eco/src/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mode_switch,stop_drain",
      "+test=format",
      "+test=errors",
      "+test=deadline,stop_fill,stop_release",
      "+test=reset_core,stop_reset_core",
      "+test=reset_nfi,stop_reset_nfi,release_after_reset",
      "+test=reset_apb,stop_start,release_twice",
      "+test=reset_min",
      "+test=staging_stress",
      "+test=scan_clock",
      "+test=foggy_fine"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rtb_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rtb_full.sdc"]},
  "goal": {"figure": "bench_spill_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
