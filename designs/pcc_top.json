{
  "top": "pcc_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "pcc_tb",
    "files": ["tb/pcc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/pcc_top.func.sdc"]},
  "goal": {"figure": "score_cycles_per_fma_pair", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Perception Coprocessors for Embedded Systems"]}
}
