{
  "top": "bfp_top",
  "files": [
    "rtl/bfp_pkg.sv",
    "rtl/bfp_h3_pkg.sv",
    "rtl/bfp_sync.sv",
    "rtl/bfp_clock_gate.sv",
    "rtl/bfp_bank_ram.sv",
    "rtl/bfp_lane_pick.sv",
    "rtl/bfp_lane_h3.sv",
    "rtl/bfp_lane_queue.sv",
    "rtl/bfp_lane_config.sv",
    "rtl/bfp_lane_context.sv",
    "rtl/bfp_lane_grant.sv",
    "rtl/bfp_lane_port.sv",
    "rtl/bfp_lane_bank.sv",
    "rtl/bfp_lane_result.sv",
    "rtl/bfp_lane.sv",
    "rtl/bfp_top_station.sv",
    "rtl/bfp_top_pll_control.sv",
    "rtl/bfp_top_reset.sv",
    "rtl/bfp_top_west_io.sv",
    "rtl/bfp_top_lane_port.sv",
    "rtl/bfp_top_distributor.sv",
    "rtl/bfp_top_config.sv",
    "rtl/bfp_top_rob.sv",
    "rtl/bfp_top_stats.sv",
    "rtl/bfp_top.sv",
    "rtl/bfp_pll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfp_top_tb",
    "files": [
      "tb/bfp_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=2",
      "+test=all_pass",
      "+test=config",
      "+test=backpressure",
      "+test=window",
      "+test=resets_alone",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=pll",
      "+test=order",
      "+test=slots",
      "+test=cases +cases=basic,windows,restart,config_mid,edges,threshold_reset +case_dir=tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfp_model.py",
  "macros": [
    "fakeram_256x64",
    "bfp_pll",
    "bfp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfp_top/config.mk",
    "sdc": [
      "constraints/bfp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
