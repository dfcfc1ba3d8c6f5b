{
  "top": "bfp_top",
  "files": [
    "rtl/bfp_pkg.sv",
    "rtl/bfp_h3_pkg.sv",
    "rtl/bfp_sync.sv",
    "rtl/bfp_clock_gate.sv",
    "rtl/bfp_bank_ram.sv",
    "rtl/bfp_lane.sv",
    "rtl/bfp_top.sv",
    "rtl/bfp_pll.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "fab_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ref_rst_n", "active": "low", "sync": false},
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bfp_top_tb",
    "files": ["tb/bfp_top_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfp_model.py",
  "macros": ["fakeram_256x64", "bfp_pll"],
  "platform": "asap7",
  "flow": {"config": "flow/bfp_top/config.mk", "sdc": ["constraints/bfp_top.sdc"]},
  "goal": {"figure": "bench_rows_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
