{
  "top": "gkr_tile",
  "files": [
    "rtl/tile_package.sv",
    "rtl/gf_mult.sv",
    "rtl/gf_mul_x.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/lane.sv",
    "rtl/partition_io.sv",
    "rtl/partition_reduce.sv",
    "rtl/gkr_partition.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/load_port.sv",
    "rtl/result_port.sv",
    "rtl/challenge_port.sv",
    "rtl/cross_reduce.sv",
    "rtl/axil_regs.sv",
    "rtl/clock_control.sv",
    "rtl/predicate_unit.sv",
    "rtl/round_sequencer.sv",
    "rtl/gkr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gkr_tile_tb",
    "files": [
      "model/gkr_model.sv",
      "tb/gkr_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=shapes +seed=2",
      "+test=kinds +seed=12",
      "+test=chain +seed=3",
      "+test=backpressure +seed=4 +second_seed=14",
      "+test=axi +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_axi +seed=7",
      "+test=reset_all +seed=8",
      "+test=reset_test +seed=9",
      "+test=shift_slot +seed=11",
      "+test=errors +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gkr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "gkr_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gkr_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NIST Circuit Complexity, List of circuits"
    ]
  }
}
