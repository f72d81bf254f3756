{
  "top": "dcmp_engine",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_pipe.sv",
    "rtl/engine/bank_arbiter.sv",
    "rtl/engine/chain_select.sv",
    "rtl/engine/copy_read.sv",
    "rtl/engine/copy_rotate.sv",
    "rtl/engine/crc32c_update.sv",
    "rtl/engine/dcmp_engine.sv",
    "rtl/engine/dcmp_parse.sv",
    "rtl/engine/dcmp_window.sv",
    "rtl/engine/dependency_tracker.sv",
    "rtl/engine/element_issue.sv",
    "rtl/engine/engine_input.sv",
    "rtl/engine/engine_output.sv",
    "rtl/engine/line_assembly.sv",
    "rtl/engine/output_packer.sv",
    "rtl/engine/parse_aligner.sv",
    "rtl/engine/parse_decode.sv",
    "rtl/engine/parse_slice_build.sv",
    "rtl/engine/parse_tag_step.sv",
    "rtl/engine/staging_control.sv",
    "rtl/engine/tag_decoder.sv",
    "rtl/engine/tail_buffer.sv",
    "rtl/engine/window_bank.sv",
    "rtl/engine/window_overlay_index.sv",
    "rtl/engine/window_slice_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "tb/dcmp_tb_pkg.sv",
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=copy_latency +cases=copy_latency",
      "+test=corners +cases=tag_kinds,empty_and_small,engine_sequence",
      "+test=offsets +cases=r4_offsets",
      "+test=staging +cases=r2_bound,r2_overrun_staging_on,r2_overrun_staging_off,r2_pair_staging_on,r2_pair_staging_off",
      "+test=errors +cases=errors_format,errors_truncated",
      "+test=backpressure +cases=workload",
      "+test=reset",
      "+test=cycles"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
