{
  "top": "lcor_top",
  "files": [
    "rtl/lcor_pkg.sv",
    "rtl/lcor_clock_gate.sv",
    "rtl/lcor_reset_sync.sv",
    "rtl/lcor_tile_input.sv",
    "rtl/lcor_accumulate.sv",
    "rtl/lcor_lag_bank.sv",
    "rtl/lcor_peak_finder.sv",
    "rtl/lcor_tile_drain.sv",
    "rtl/lcor_tile.sv",
    "rtl/lcor_code_sram.sv",
    "rtl/lcor_lane_fifo.sv",
    "rtl/lcor_packet_decoder.sv",
    "rtl/lcor_code_lookup.sv",
    "rtl/lcor_crossbar.sv",
    "rtl/lcor_drain_collector.sv",
    "rtl/lcor_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lcor_top_tb",
    "files": [
      "tb/macros/fakeram7_128x64.sv",
      "model/lcor_model_pkg.sv",
      "tb/lcor_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=code_load",
      "+test=row_config",
      "+test=row_barrier",
      "+test=reset_packet",
      "+test=reset_traffic",
      "+test=enable",
      "+test=saturate",
      "+test=drain_stall",
      "+test=zone_share,drain_backlog",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lcor_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "lcor_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lcor_top/config.mk",
    "sdc": [
      "constraints/lcor_top_func.sdc"
    ]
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
