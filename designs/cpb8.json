{
  "top": "cpb8",
  "files": [
    "rtl/cpb8.v",
    "rtl/cpb.v",
    "rtl/cpb_blend_lane.v",
    "rtl/cpb_block_control.v",
    "rtl/cpb_buffer_ram.v",
    "rtl/cpb_clock_gate.v",
    "rtl/cpb_column_tree.v",
    "rtl/cpb_datapath_front.v",
    "rtl/cpb_delay_buffer.v",
    "rtl/cpb_delay_line.v",
    "rtl/cpb_difference_weight.v",
    "rtl/cpb_gradient_lane.v",
    "rtl/cpb_input_stage.v",
    "rtl/cpb_interintra_weight.v",
    "rtl/cpb_leading_zero_count.v",
    "rtl/cpb_mask_generator.v",
    "rtl/cpb_mask_store.v",
    "rtl/cpb_numerator.v",
    "rtl/cpb_offset_broadcast.v",
    "rtl/cpb_offset_clamp.v",
    "rtl/cpb_output_stage.v",
    "rtl/cpb_product_lane.v",
    "rtl/cpb_reciprocal_table.v",
    "rtl/cpb_register_port.v",
    "rtl/cpb_registers.v",
    "rtl/cpb_reset_sync.v",
    "rtl/cpb_rounding_shifter.v",
    "rtl/cpb_row_select.v",
    "rtl/cpb_solver.v",
    "rtl/cpb_split_multiplier.v",
    "rtl/cpb_split_squarer.v",
    "rtl/cpb_subblock_accumulator.v",
    "rtl/cpb_sync.v",
    "rtl/cpb_wedge_codebook.v",
    "rtl/cpb_wedge_weight.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpb_tb",
    "files": [
      "rtl/cpb8.v",
      "rtl/cpb.v",
      "rtl/cpb_blend_lane.v",
      "rtl/cpb_block_control.v",
      "rtl/cpb_buffer_ram.v",
      "rtl/cpb_clock_gate.v",
      "rtl/cpb_column_tree.v",
      "rtl/cpb_datapath_front.v",
      "rtl/cpb_delay_buffer.v",
      "rtl/cpb_delay_line.v",
      "rtl/cpb_difference_weight.v",
      "rtl/cpb_gradient_lane.v",
      "rtl/cpb_input_stage.v",
      "rtl/cpb_interintra_weight.v",
      "rtl/cpb_leading_zero_count.v",
      "rtl/cpb_mask_generator.v",
      "rtl/cpb_mask_store.v",
      "rtl/cpb_numerator.v",
      "rtl/cpb_offset_broadcast.v",
      "rtl/cpb_offset_clamp.v",
      "rtl/cpb_output_stage.v",
      "rtl/cpb_product_lane.v",
      "rtl/cpb_reciprocal_table.v",
      "rtl/cpb_register_port.v",
      "rtl/cpb_registers.v",
      "rtl/cpb_reset_sync.v",
      "rtl/cpb_rounding_shifter.v",
      "rtl/cpb_row_select.v",
      "rtl/cpb_solver.v",
      "rtl/cpb_split_multiplier.v",
      "rtl/cpb_split_squarer.v",
      "rtl/cpb_subblock_accumulator.v",
      "rtl/cpb_sync.v",
      "rtl/cpb_wedge_codebook.v",
      "rtl/cpb_wedge_weight.v",
      "sim/fakeregfile_64x64.v",
      "tb/cpb_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CPB8"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=refine_sizes",
      "+test=compound_modes",
      "+test=masks_chroma",
      "+test=interintra",
      "+test=gaps,parity",
      "+test=small_chroma",
      "+test=core_reset",
      "+test=register_reset",
      "+test=errors,early_column",
      "+test=configuration",
      "+test=overshoot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpb_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 528
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
