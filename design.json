{
  "top": "oit_top",
  "files": [
    "rtl/oit_pkg.sv",
    "rtl/oit_sram_64x256.sv",
    "rtl/oit_bank_insert_a.sv",
    "rtl/oit_bank_insert_b.sv",
    "rtl/oit_bank.sv",
    "rtl/oit_slice_input.sv",
    "rtl/oit_resolve_reader.sv",
    "rtl/oit_slice.sv",
    "rtl/oit_iso_and.sv",
    "rtl/oit_clamp.sv",
    "rtl/oit_fifo.sv",
    "rtl/oit_input_stage.sv",
    "rtl/oit_tile_table.sv",
    "rtl/oit_dispatcher.sv",
    "rtl/oit_spine_stage.sv",
    "rtl/oit_cull_return.sv",
    "rtl/oit_resolve_return.sv",
    "rtl/oit_or_stage.sv",
    "rtl/oit_tile_sequence.sv",
    "rtl/oit_resolve_arbiter.sv",
    "rtl/oit_power_ctrl.sv",
    "rtl/oit_top.sv"
  ],
  "inc": [],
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
  "more_resets": [
    {
      "port": "srt_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "oit_tb",
    "files": [
      "model/oit_model.sv",
      "tb/oit_tb_pkg.sv",
      "tb/oit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_tile",
      "+test=hazard",
      "+test=backpressure",
      "+test=cull_stall",
      "+test=tile_end",
      "+test=reset_top",
      "+test=reset_slice",
      "+test=cull_reset",
      "+test=power",
      "+test=sequence",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/oit_model.sv",
  "macros": [
    "fakeram7_64x256",
    "oit_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oit_top/config.mk",
    "sdc": [
      "constraints/oit_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_two_tile_quad_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
