{
  "top": "lcor_tile",
  "files": ["rtl/lcor_pkg.sv", "rtl/lcor_clock_gate.sv", "rtl/lcor_tile_input.sv", "rtl/lcor_accumulate.sv",
            "rtl/lcor_lag_bank.sv", "rtl/lcor_peak_finder.sv", "rtl/lcor_tile_drain.sv", "rtl/lcor_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "lcor_tile_tb", "files": ["tb/lcor_tile_tb.sv"], "inc": [], "data": [], "seconds": 20,
            "plusargs": ["+test=workload", "+test=saturate", "+test=drain", "+test=clear_reset",
                         "+test=reset_after_events", "+test=random +seed=1"]},
  "spec": "doc/specification.rst",
  "model": "model/lcor_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lcor_tile/config.mk", "sdc": ["constraints/lcor_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
