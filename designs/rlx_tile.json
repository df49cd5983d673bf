{
  "top": "rlx_tile",
  "files": [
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
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rlx_tile_tb",
    "files": [
      "tb/rlx_tile_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=ports",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rlx_reference.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rlx_tile/config.mk",
    "sdc": [
      "constraints/rlx_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
