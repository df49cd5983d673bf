{
  "top": "rlx_engine",
  "files": [
    "rtl/rlx_engine.v",
    "rtl/rlx_crossbar.v",
    "rtl/rlx_min_reduce.v",
    "rtl/rlx_termination.v",
    "rtl/rlx_config.v",
    "rtl/rlx_stream_mux.v",
    "rtl/rlx_lane_stage.v",
    "rtl/rlx_reset_sync.v",
    "rtl/rlx_tile.v",
    "rtl/rlx_bank.v",
    "rtl/rlx_window.v",
    "rtl/rlx_frontier.v",
    "rtl/rlx_min_chain.v",
    "rtl/rlx_edge_buffer.v",
    "rtl/rlx_fetch.v",
    "rtl/rlx_relax.v",
    "rtl/rlx_tile_control.v",
    "rtl/rlx_sram_256x34.v",
    "rtl/rlx_sram_128x64.v",
    "rtl/rlx_regfile_32x46.v",
    "rtl/rlx_regfile_128x64.v",
    "rtl/rlx_clock_gate.v",
    "rtl/rlx_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rlx_engine_tb",
    "files": [
      "tb/rlx_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=random +seed=1",
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=fanout",
      "+test=delta",
      "+test=rerun",
      "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=errors",
      "+test=stream",
      "+test=twins",
      "+test=sustained"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rlx_reference.py",
  "macros": [
    "rlx_tile",
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rlx_engine/config.mk",
    "sdc": [
      "constraints/rlx_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_relax_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
