{
  "top": "bfp_lane",
  "files": [
    "rtl/bfp_pkg.sv",
    "rtl/bfp_h3_pkg.sv",
    "rtl/bfp_sync.sv",
    "rtl/bfp_clock_gate.sv",
    "rtl/bfp_bank_ram.sv",
    "rtl/bfp_lane_queue.sv",
    "rtl/bfp_lane_port.sv",
    "rtl/bfp_lane_h3.sv",
    "rtl/bfp_lane_config.sv",
    "rtl/bfp_lane_context.sv",
    "rtl/bfp_lane_pick.sv",
    "rtl/bfp_lane_grant.sv",
    "rtl/bfp_lane_bank.sv",
    "rtl/bfp_lane_result.sv",
    "rtl/bfp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bfp_top_tb",
    "files": [
      "rtl/bfp_top_station.sv",
      "rtl/bfp_top_pll_control.sv",
      "rtl/bfp_top_reset.sv",
      "rtl/bfp_top_west_io.sv",
      "rtl/bfp_top_config.sv",
      "rtl/bfp_top_distributor.sv",
      "rtl/bfp_top_lane_port.sv",
      "rtl/bfp_top_rob.sv",
      "rtl/bfp_top_stats.sv",
      "rtl/bfp_top.sv",
      "rtl/bfp_pll.sv",
      "tb/bfp_top_tb.sv"
    ],
    "instance": "dut.u_lane_nw",
    "inc": ["tb"],
    "data": ["tests/cases"],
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
      "+test=cases +cases=basic,windows,restart,config_mid,edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfp_model.py",
  "macros": [
    "fakeram_256x64",
    "bfp_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfp_lane/config.mk",
    "sdc": ["constraints/bfp_lane_func.sdc"]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
