{
  "top": "rtb",
  "files": [
    "rtl/rtb_pkg.sv",
    "rtl/rtb_sync.sv",
    "rtl/rtb_reset_sync.sv",
    "rtl/rtb_clock_gate.sv",
    "rtl/rtb_clock_select.sv",
    "rtl/rtb_clock_or.sv",
    "rtl/rtb_clock_mux.sv",
    "rtl/rtb_sram_sp.sv",
    "rtl/rtb_sram_2clk.sv",
    "rtl/rtb_async_fifo.sv",
    "rtl/rtb_header_ring.sv",
    "rtl/rtb_passthrough.sv",
    "rtl/rtb_apb_regs.sv",
    "rtl/rtb_core_regs.sv",
    "rtl/rtb_ingress.sv",
    "rtl/rtb_comp_lane.sv",
    "rtl/rtb_packer.sv",
    "rtl/rtb_spill_path.sv",
    "rtl/rtb_staging.sv",
    "rtl/rtb_axi_master.sv",
    "rtl/rtb_scheduler.sv",
    "rtl/rtb_unpacker.sv",
    "rtl/rtb_decomp_lane.sv",
    "rtl/rtb_egress.sv",
    "rtl/rtb_fill_path.sv",
    "rtl/rtb.sv"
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
    "files": ["tb/rtb_tb.sv"],
    "inc": ["tb"],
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
