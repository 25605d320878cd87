{
  "top": "jsa_tile",
  "files": ["rtl/jsa_pkg.sv", "rtl/jsa_clock_gate.sv", "rtl/jsa_mult.sv", "rtl/jsa_fold.sv",
            "rtl/jsa_tile_lane.sv", "rtl/jsa_tile_state.sv", "rtl/jsa_tile_ctrl.sv", "rtl/jsa_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "jsa_tile_tb", "files": ["tb/jsa_tile_tb.sv"], "inc": [], "data": ["tests/cases"],
            "plusargs": ["+test=workload", "+test=windows +seed=2", "+test=pairs", "+test=read", "+test=reset +seed=3"]},
  "spec": "doc/specification.rst",
  "model": "model/jsa_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/jsa_tile.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ECC is Ready for RFID: A Proof in Silicon (RFIDsec 2008), slides on Comba multiplication and interleaved reduction"]}
}
