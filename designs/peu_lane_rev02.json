{
  "top": "peu_lane",
  "files": ["build/rev02/source/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "peu_tb",
    "files": ["build/rev02/source/rtl/*.sv", "build/rev02/source/tb/models/*.v", "build/rev02/source/tb/peu_tb.sv"],
    "inc": [],
    "data": ["build/rev02/source/tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload +cases=build/rev02/source/tests/cases",
                 "+test=likes +cases=build/rev02/source/tests/cases",
                 "+test=patterns +cases=build/rev02/source/tests/cases",
                 "+test=loads +cases=build/rev02/source/tests/cases",
                 "+test=descriptors +cases=build/rev02/source/tests/cases",
                 "+test=short +cases=build/rev02/source/tests/cases",
                 "+test=stall +cases=build/rev02/source/tests/cases",
                 "+test=counters +cases=build/rev02/source/tests/cases",
                 "+test=core_reset +cases=build/rev02/source/tests/cases",
                 "+test=reg_reset +cases=build/rev02/source/tests/cases",
                 "+test=registers +cases=build/rev02/source/tests/cases",
                 "+test=handshake_reset +cases=build/rev02/source/tests/cases"]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev02/source/model/peu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/peu_lane_func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Design and Implementation of FPGA-based Systolic Array for LZ Data Compression, Section III.B"]
  }
}
