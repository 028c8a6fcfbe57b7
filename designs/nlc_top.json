{
  "top": "nlc_top",
  "files": [
    "rtl/nlc_pkg.sv",
    "rtl/common/nlc_clock_gate.sv",
    "rtl/common/nlc_reset_sync.sv",
    "rtl/tile/nlc_booth_rows.sv",
    "rtl/tile/nlc_carry_save_tree.sv",
    "rtl/tile/nlc_cluster_slice.sv",
    "rtl/tile/nlc_combine.sv",
    "rtl/tile/nlc_delay_line.sv",
    "rtl/tile/nlc_output_round.sv",
    "rtl/tile/nlc_phase_rotate.sv",
    "rtl/tile/nlc_tile.sv",
    "rtl/tile/nlc_triplet_array.sv",
    "rtl/top/nlc_band.sv",
    "rtl/top/nlc_decoder.sv",
    "rtl/top/nlc_output_buffer.sv",
    "rtl/top/nlc_register_bank.sv",
    "rtl/top/nlc_ring_node.sv",
    "rtl/top/nlc_skid_buffer.sv",
    "rtl/top/nlc_spine_row.sv",
    "rtl/top/nlc_top.sv"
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
    "top": "nlc_top_tb",
    "files": [
      "tb/nlc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=block_reset",
      "+test=reset_pulse,reset_read_taken,reset_slow_write,reset_read_waiting",
      "+test=ring_reset",
      "+test=commit",
      "+test=ring",
      "+test=extremes",
      "+test=reset_cases",
      "+test=ring_stall,merge_stall",
      "+test=commit_wait,commit_ahead,reset_alone,reset_arrival,reset_return_frame",
      "+test=error_saturation,address_range,register_fields"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nlc_model.py",
  "macros": [
    "nlc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/nlc_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
