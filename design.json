{
  "top": "pmud",
  "files": [
    "rtl/pmud_pkg.sv",
    "rtl/pmud_reset_sync.sv",
    "rtl/pmud_sync.sv",
    "rtl/pmud_reset.sv",
    "rtl/pmud_clock_gate.sv",
    "rtl/pmud_sram_64x256.sv",
    "rtl/pmud_sram_256x128.sv",
    "rtl/pmud_capture.sv",
    "rtl/pmud_framer.sv",
    "rtl/pmud_despread_slice.sv",
    "rtl/pmud_despread.sv",
    "rtl/pmud_buffer.sv",
    "rtl/pmud_dft3.sv",
    "rtl/pmud_dft4.sv",
    "rtl/pmud_bin_round.sv",
    "rtl/pmud_squarer.sv",
    "rtl/pmud_lane.sv",
    "rtl/pmud_uetable.sv",
    "rtl/pmud_context.sv",
    "rtl/pmud_combine.sv",
    "rtl/pmud_error_queue.sv",
    "rtl/pmud_threshold_mult.sv",
    "rtl/pmud_decide.sv",
    "rtl/pmud_sequence.sv",
    "rtl/pmud_control.sv",
    "rtl/pmud_cdc.sv",
    "rtl/pmud_ahb.sv",
    "rtl/pmud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmud_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/pmud_check_pkg.sv",
      "tb/pmud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=context",
      "+test=commit",
      "+test=noise",
      "+test=params",
      "+test=creset",
      "+test=hreset",
      "+test=frame",
      "+test=ahb",
      "+test=walk",
      "+test=boundary",
      "+test=status"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pmud_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pmud_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
