{
  "top": "cpb",
  "files": [
    "build/revision2/rtl/cpb.v",
    "build/revision2/rtl/cpb_blend_lane.v",
    "build/revision2/rtl/cpb_block_control.v",
    "flopbuf/cpb_buffer_ram.v",
    "build/revision2/rtl/cpb_clock_gate.v",
    "build/revision2/rtl/cpb_column_tree.v",
    "build/revision2/rtl/cpb_datapath_front.v",
    "build/revision2/rtl/cpb_delay_buffer.v",
    "build/revision2/rtl/cpb_delay_line.v",
    "build/revision2/rtl/cpb_difference_weight.v",
    "build/revision2/rtl/cpb_gradient_lane.v",
    "build/revision2/rtl/cpb_input_stage.v",
    "build/revision2/rtl/cpb_interintra_weight.v",
    "build/revision2/rtl/cpb_leading_zero_count.v",
    "build/revision2/rtl/cpb_mask_generator.v",
    "build/revision2/rtl/cpb_mask_store.v",
    "build/revision2/rtl/cpb_numerator.v",
    "build/revision2/rtl/cpb_offset_broadcast.v",
    "build/revision2/rtl/cpb_offset_clamp.v",
    "build/revision2/rtl/cpb_output_stage.v",
    "build/revision2/rtl/cpb_product_lane.v",
    "build/revision2/rtl/cpb_reciprocal_table.v",
    "build/revision2/rtl/cpb_register_port.v",
    "build/revision2/rtl/cpb_registers.v",
    "build/revision2/rtl/cpb_reset_sync.v",
    "build/revision2/rtl/cpb_rounding_shifter.v",
    "build/revision2/rtl/cpb_row_select.v",
    "build/revision2/rtl/cpb_solver.v",
    "build/revision2/rtl/cpb_split_multiplier.v",
    "build/revision2/rtl/cpb_split_squarer.v",
    "build/revision2/rtl/cpb_subblock_accumulator.v",
    "build/revision2/rtl/cpb_sync.v",
    "build/revision2/rtl/cpb_wedge_codebook.v",
    "build/revision2/rtl/cpb_wedge_weight.v"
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
      "build/revision2/rtl/cpb.v",
      "build/revision2/rtl/cpb_blend_lane.v",
      "build/revision2/rtl/cpb_block_control.v",
      "flopbuf/cpb_buffer_ram.v",
      "build/revision2/rtl/cpb_clock_gate.v",
      "build/revision2/rtl/cpb_column_tree.v",
      "build/revision2/rtl/cpb_datapath_front.v",
      "build/revision2/rtl/cpb_delay_buffer.v",
      "build/revision2/rtl/cpb_delay_line.v",
      "build/revision2/rtl/cpb_difference_weight.v",
      "build/revision2/rtl/cpb_gradient_lane.v",
      "build/revision2/rtl/cpb_input_stage.v",
      "build/revision2/rtl/cpb_interintra_weight.v",
      "build/revision2/rtl/cpb_leading_zero_count.v",
      "build/revision2/rtl/cpb_mask_generator.v",
      "build/revision2/rtl/cpb_mask_store.v",
      "build/revision2/rtl/cpb_numerator.v",
      "build/revision2/rtl/cpb_offset_broadcast.v",
      "build/revision2/rtl/cpb_offset_clamp.v",
      "build/revision2/rtl/cpb_output_stage.v",
      "build/revision2/rtl/cpb_product_lane.v",
      "build/revision2/rtl/cpb_reciprocal_table.v",
      "build/revision2/rtl/cpb_register_port.v",
      "build/revision2/rtl/cpb_registers.v",
      "build/revision2/rtl/cpb_reset_sync.v",
      "build/revision2/rtl/cpb_rounding_shifter.v",
      "build/revision2/rtl/cpb_row_select.v",
      "build/revision2/rtl/cpb_solver.v",
      "build/revision2/rtl/cpb_split_multiplier.v",
      "build/revision2/rtl/cpb_split_squarer.v",
      "build/revision2/rtl/cpb_subblock_accumulator.v",
      "build/revision2/rtl/cpb_sync.v",
      "build/revision2/rtl/cpb_wedge_codebook.v",
      "build/revision2/rtl/cpb_wedge_weight.v",
      "build/revision2/tb/cpb_tb.sv"
    ],
    "inc": [],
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 1056
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
