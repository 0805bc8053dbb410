{
  "top": "peu",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 0.943, "target_ns": 0.943},
    {"port": "reg_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "peu_tb",
    "files": ["tb/models/*.v", "tb/peu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=likes", "+test=patterns", "+test=loads", "+test=descriptors",
                 "+test=short", "+test=stall", "+test=counters", "+test=core_reset", "+test=reg_reset",
                 "+test=registers", "+test=handshake_reset"]
  },
  "spec": "doc/interface.rst",
  "model": "model/peu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "peu_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/peu_func.sdc"]},
  "goal": {"figure": "throughput_gvalues_s", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Design and Implementation of FPGA-based Systolic Array for LZ Data Compression, Section III.B"]
  }
}
