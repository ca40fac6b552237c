{
  "top": "bsna_top",
  "files": [
    "rtl/bsna_pkg.sv",
    "rtl/bsna_clock_gate.sv",
    "rtl/bsna_sram_128x64.sv",
    "rtl/bsna_tag_table.sv",
    "rtl/bsna_lane_write.sv",
    "rtl/bsna_lane_read.sv",
    "rtl/bsna_lane_counters.sv",
    "rtl/bsna_lane.sv",
    "rtl/bsna_slice.sv",
    "rtl/bsna_xbar.sv",
    "rtl/bsna_sync.sv",
    "rtl/bsna_reset.sv",
    "rtl/bsna_lane_inputs.sv",
    "rtl/bsna_pacer.sv",
    "rtl/bsna_read_delay.sv",
    "rtl/bsna_config_cdc.sv",
    "rtl/bsna_counter_cdc.sv",
    "rtl/bsna_ring_node.sv",
    "rtl/bsna_out_stage.sv",
    "rtl/bsna_slice_stage.sv",
    "rtl/bsna_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsna_tb",
    "files": [
      "tb/bsna_ref.sv",
      "tb/bsna_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=duplicate",
      "+test=ontime",
      "+test=stale",
      "+test=blocks",
      "+test=crossbar",
      "+test=ring",
      "+test=handshake",
      "+test=reset",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bsna_model.py",
  "macros": [
    "fakeregfile_128x64",
    "bsna_slice",
    "bsna_xbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/bsna_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_aligned_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
