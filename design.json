{
  "top": "gkr_tile",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "axi_clk", "period_ns": 1.77778, "target_ns": 1.77778},
    {"port": "test_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "test_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gkr_tile_tb",
    "files": ["model/gkr_model.sv", "tb/gkr_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/gkr_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "gkr_partition"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gkr_tile.func.sdc"]},
  "goal": {"figure": "bench_copy_round_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["NIST Circuit Complexity, List of circuits"]}
}
