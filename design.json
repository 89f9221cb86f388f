{
  "top": "cwr",
  "files": [
    "rtl/cwr_pkg.sv",
    "rtl/cwr_sync.sv",
    "rtl/cwr_reset_sync.sv",
    "rtl/cwr_reset_release.sv",
    "rtl/cwr_clock_gate.sv",
    "rtl/cwr_scan_clock_gate.sv",
    "rtl/cwr_test_clock_mux.sv",
    "rtl/cwr_icg.sv",
    "rtl/cwr_clock_mux.sv",
    "rtl/cwr_sram_store.sv",
    "rtl/cwr_sram_map.sv",
    "rtl/cwr_sram_profile.sv",
    "rtl/cwr_regfile.sv",
    "rtl/cwr_regs.sv",
    "rtl/cwr_grant_lookup.sv",
    "rtl/cwr_ingest.sv",
    "rtl/cwr_context.sv",
    "rtl/cwr_frame_store.sv",
    "rtl/cwr_read_xbar.sv",
    "rtl/cwr_drain_lane.sv",
    "rtl/cwr_drain.sv",
    "rtl/cwr_out_fifo.sv",
    "rtl/cwr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 0.88888, "target_ns": 0.88888},
    {"port": "clk_b", "period_ns": 1.33333, "target_ns": 1.33333},
    {"port": "dec_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dec_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "clk_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cwr_tb",
    "files": ["tb/cwr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=frame_b +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_core_b +seed=4",
      "+test=reset_dec +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_random +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=backpressure +seed=9",
      "+test=small +seed=10",
      "+test=grant_reuse +seed=11",
      "+test=errors +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cwr_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mode_a.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
