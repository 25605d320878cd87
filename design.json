{
  "top": "jsa",
  "files": ["rtl/jsa_pkg.sv", "rtl/jsa_clock_gate.sv", "rtl/jsa_mult.sv", "rtl/jsa_fold.sv",
            "rtl/jsa_tile_lane.sv", "rtl/jsa_tile_state.sv", "rtl/jsa_tile_ctrl.sv", "rtl/jsa_tile.sv",
            "rtl/jsa_reset_sync.sv", "rtl/jsa_sync.sv", "rtl/jsa_reset_ctrl.sv",
            "rtl/jsa_reg_port.sv", "rtl/jsa_reg_core.sv",
            "rtl/jsa_sram_256x32.sv", "rtl/jsa_sram_256x128.sv",
            "rtl/jsa_stream_in.sv", "rtl/jsa_weight_gen.sv", "rtl/jsa_sequencer.sv", "rtl/jsa_operand_bus.sv",
            "rtl/jsa_reduce.sv", "rtl/jsa_stream_out.sv", "rtl/jsa.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "jsa_tb", "files": ["tb/jsa_tb.sv"], "inc": [], "data": ["tests/cases"],
            "plusargs": ["+test=workload", "+test=random", "+test=edge", "+test=large", "+test=backpressure +seed=1",
                         "+test=registers", "+test=resets +seed=1", "+test=resets +seed=2", "+test=crossing",
                         "+test=packet_reset +seed=1"]},
  "spec": "doc/specification.rst",
  "model": "model/jsa_model.py",
  "macros": ["jsa_tile", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/jsa.sdc"]},
  "goal": {"figure": "round_cycles_times_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ECC is Ready for RFID: A Proof in Silicon (RFIDsec 2008), slides on Comba multiplication and interleaved reduction"]}
}
