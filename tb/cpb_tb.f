rtl/cpb.v
rtl/cpb_blend_lane.v
rtl/cpb_block_control.v
rtl/cpb_buffer_ram.v
rtl/cpb_clock_gate.v
rtl/cpb_column_tree.v
rtl/cpb_datapath_front.v
rtl/cpb_delay_buffer.v
rtl/cpb_delay_line.v
rtl/cpb_difference_weight.v
rtl/cpb_gradient_lane.v
rtl/cpb_input_stage.v
rtl/cpb_interintra_weight.v
rtl/cpb_leading_zero_count.v
rtl/cpb_mask_generator.v
rtl/cpb_mask_store.v
rtl/cpb_numerator.v
rtl/cpb_offset_broadcast.v
rtl/cpb_offset_clamp.v
rtl/cpb_output_stage.v
rtl/cpb_product_lane.v
rtl/cpb_reciprocal_table.v
rtl/cpb_register_port.v
rtl/cpb_registers.v
rtl/cpb_reset_sync.v
rtl/cpb_rounding_shifter.v
rtl/cpb_row_select.v
rtl/cpb_solver.v
rtl/cpb_split_multiplier.v
rtl/cpb_split_squarer.v
rtl/cpb_subblock_accumulator.v
rtl/cpb_sync.v
rtl/cpb_wedge_codebook.v
rtl/cpb_wedge_weight.v
sim/fakeregfile_64x64.v
tb/cpb_tb.sv
