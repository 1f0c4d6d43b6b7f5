{
  "top": "knot_msr",
  "files": [
    "rtl/knot_pkg.sv",
    "rtl/knot_sram.sv",
    "rtl/knot_clock_gate.sv",
    "rtl/knot_sync.sv",
    "rtl/knot_reset_sync.sv",
    "rtl/knot_ring.sv",
    "rtl/knot_control.sv",
    "rtl/knot_stream_in.sv",
    "rtl/knot_stream_out.sv",
    "rtl/knot_line_buffer.sv",
    "rtl/knot_scorer_lane.sv",
    "rtl/knot_labeler.sv",
    "rtl/knot_weight_reader.sv",
    "rtl/knot_band_memory.sv",
    "rtl/knot_grower.sv",
    "rtl/knot_repair_lane.sv",
    "rtl/knot_msr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "knot_msr_tb",
    "files": [
      "tb/knot_msr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1fs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=one_band +case=extremes",
      "+test=ring",
      "+test=stop",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=overflow +then=repair_interlock",
      "+test=edges",
      "+test=quiet",
      "+test=dense +then=row_interlock"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/knot_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_repair_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
