{
  "top": "peu_lane",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "peu_tb",
    "files": ["rtl/*.sv", "tb/models/*.v", "tb/peu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=likes", "+test=patterns", "+test=loads", "+test=descriptors",
                 "+test=short", "+test=stall", "+test=counters", "+test=core_reset", "+test=reg_reset",
                 "+test=registers", "+test=handshake_reset"]
  },
  "spec": "doc/interface.rst",
  "model": "model/peu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/peu_lane_func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Design and Implementation of FPGA-based Systolic Array for LZ Data Compression, Section III.B"]
  }
}
