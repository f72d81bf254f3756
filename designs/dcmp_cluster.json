{
  "top": "dcmp_cluster",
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
    "rtl/engine/window_slice_skid.sv",
    "rtl/cluster/beat_queue.sv",
    "rtl/cluster/chunk_parser.sv",
    "rtl/cluster/cluster_counters.sv",
    "rtl/cluster/credit_tracker.sv",
    "rtl/cluster/csr_slave.sv",
    "rtl/cluster/dcmp_cluster.sv",
    "rtl/cluster/distribution_column.sv",
    "rtl/cluster/egress_stage.sv",
    "rtl/cluster/event_counter.sv",
    "rtl/cluster/ingress_stage.sv",
    "rtl/cluster/keep_count.sv",
    "rtl/cluster/merge_node.sv",
    "rtl/cluster/payload_aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "csr_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/dcmp_tb_pkg.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 36,
    "plusargs": [
      "+test=workload +cases=workload +repeat=3",
      "+test=backpressure +cases=back_to_back,errors_truncated +gaps",
      "+test=back_to_back +cases=back_to_back +gaps",
      "+test=streams +cases=tag_kinds,empty_and_small +gaps",
      "+test=errors +cases=errors_parse,errors_truncated,errors_format +gaps",
      "+test=registers",
      "+test=staging_switch +gaps",
      "+test=reset",
      "+test=engines",
      "+test=single_engine",
      "+test=workload +cases=workload +packets=2 +gaps",
      "+test=meet"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "dcmp_engine",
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
