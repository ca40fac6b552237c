{
  "top": "bsna_slice",
  "files": [
    "rtl/bsna_pkg.sv",
    "rtl/bsna_clock_gate.sv",
    "rtl/bsna_sram_128x64.sv",
    "rtl/bsna_tag_table.sv",
    "rtl/bsna_lane_write.sv",
    "rtl/bsna_lane_read.sv",
    "rtl/bsna_lane_counters.sv",
    "rtl/bsna_lane.sv",
    "rtl/bsna_slice.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bsna_tb",
    "files": [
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
      "rtl/bsna_top.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/bsna_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "flow/slice/bsna_slice.sdc"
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
