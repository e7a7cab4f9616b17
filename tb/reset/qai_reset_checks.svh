// Expected register values after a reset, shared by the slice and top reset testbenches.
`ifndef QAI_RESET_CHECKS_SVH
`define QAI_RESET_CHECKS_SVH

// A four-state compare, so that X or Z counts as a mismatch.
`define EXPECT_VALUE(signal, value) \
  if ((signal) !== (value)) begin \
    failures++; \
    $display("RESET ERROR %0t %s = %b, expected %b", $time, `"signal`", (signal), (value)); \
  end

`define EXPECT_CLEAR(signal) `EXPECT_VALUE(signal, '0)

`define EXPECT_EQUAL(signal, other) \
  if ((signal) !== (other)) begin \
    failures++; \
    $display("RESET ERROR %0t %s = %b, %s = %b", $time, `"signal`", (signal), `"other`", (other)); \
  end

`define EXPECT_KNOWN(signal) \
  if ($isunknown(signal)) begin \
    failures++; \
    $display("RESET ERROR %0t %s = %b, unknown", $time, `"signal`", (signal)); \
  end

// PIPELINE VALID BITS OF ONE SLICE
`define SLICE_PIPELINE_CLEAR(slice) \
  `EXPECT_CLEAR(slice.u_sequencer.row_expected_q) \
  `EXPECT_CLEAR(slice.u_sequencer.pending_valid_q) \
  `EXPECT_CLEAR(slice.u_sequencer.current_valid_q) \
  `EXPECT_CLEAR(slice.u_sequencer.pass_q) \
  `EXPECT_CLEAR(slice.u_sequencer.pixel_q) \
  `EXPECT_CLEAR(slice.u_sequencer.pixel_valid) \
  `EXPECT_CLEAR(slice.u_plane_store.write_valid_q) \
  `EXPECT_CLEAR(slice.u_read_stage.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_operand_stage.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_pixel_pos.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_plane_eval.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_recip.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_recip_delay.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_recip_align.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_persp_mul.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_deriv.u_ctrl.valid)

// OUTPUT STAGE OF ONE SLICE
`define SLICE_OUTPUT_CLEAR(slice) \
  `EXPECT_CLEAR(slice.u_out_stage.quad_write_q) \
  `EXPECT_CLEAR(slice.u_out_stage.quad_read_q) \
  `EXPECT_CLEAR(slice.u_out_stage.quad_count_q) \
  `EXPECT_CLEAR(slice.u_out_stage.complete_q) \
  `EXPECT_CLEAR(slice.u_out_stage.head_valid_q) \
  `EXPECT_CLEAR(slice.u_out_stage.spare_valid_q) \
  `EXPECT_CLEAR(slice.u_out_stage.release_valid) \
  `EXPECT_CLEAR(slice.u_out_stage.retire_write_q) \
  `EXPECT_CLEAR(slice.u_out_stage.retire_read_q) \
  `EXPECT_CLEAR(slice.u_out_stage.retire_count_q) \
  `EXPECT_CLEAR(slice.u_out_stage.retire_valid)

// INPUT QUEUE AND MERGE WINDOW OF ONE SLICE
`define SLICE_WINDOW_CLEAR(slice) \
  `EXPECT_CLEAR(slice.u_queue.valid_q) \
  `EXPECT_CLEAR(slice.u_queue.quad_credit) \
  `EXPECT_CLEAR(slice.u_window.waiting_q) \
  `EXPECT_CLEAR(slice.u_window.in_flight_q) \
  `EXPECT_CLEAR(slice.u_window.issue_row_valid) \
  `EXPECT_CLEAR(slice.u_window.issue_row_entry) \
  `EXPECT_CLEAR(slice.u_window.fold_event) \
  `EXPECT_CLEAR(slice.u_window.stall_event) \
  `EXPECT_CLEAR(slice.u_window.u_order.read_ptr_q) \
  `EXPECT_CLEAR(slice.u_window.u_order.write_ptr_q) \
  `EXPECT_CLEAR(slice.u_window.u_order.count_q) \
  `EXPECT_CLEAR(slice.u_window.u_order.oldest_valid) \
  `EXPECT_CLEAR(slice.u_window.u_order.oldest_onehot) \
  `EXPECT_CLEAR(slice.u_window.u_order.oldest_entry)

// After traffic has drained: pointers may hold any value, valid bits and counts are zero.
`define SLICE_IDLE(slice) \
  `EXPECT_CLEAR(slice.u_queue.valid_q) \
  `EXPECT_CLEAR(slice.u_window.waiting_q) \
  `EXPECT_CLEAR(slice.u_window.in_flight_q) \
  `EXPECT_CLEAR(slice.u_window.u_order.count_q) \
  `EXPECT_CLEAR(slice.u_window.u_order.oldest_valid) \
  `EXPECT_KNOWN(slice.u_window.u_order.write_ptr_q) \
  `EXPECT_EQUAL(slice.u_window.u_order.read_ptr_q, slice.u_window.u_order.write_ptr_q) \
  `EXPECT_CLEAR(slice.u_sequencer.pending_valid_q) \
  `EXPECT_CLEAR(slice.u_sequencer.current_valid_q) \
  `EXPECT_CLEAR(slice.u_read_stage.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_plane_eval.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_recip.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_persp_mul.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_deriv.u_ctrl.valid) \
  `EXPECT_CLEAR(slice.u_out_stage.quad_count_q) \
  `EXPECT_CLEAR(slice.u_out_stage.head_valid_q) \
  `EXPECT_CLEAR(slice.u_out_stage.retire_count_q) \
  `EXPECT_KNOWN(slice.u_out_stage.quad_write_q) \
  `EXPECT_KNOWN(slice.u_out_stage.retire_write_q)

`define SLICE_CLEAR(slice) \
  `EXPECT_VALUE(slice.rst_q, 1'b1) \
  `SLICE_WINDOW_CLEAR(slice) \
  `SLICE_PIPELINE_CLEAR(slice) \
  `SLICE_OUTPUT_CLEAR(slice)

`endif
