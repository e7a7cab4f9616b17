// Order of the valid pixels inside the original slice, from every reset.
module formal_clock (output logic clk);
endmodule

module pixel_order_check (
  input logic       clk,
  input logic       rst_n,
  input logic       checking,
  input logic       take,
  input logic [7:0] token,
  input logic       pass_zero_first
);

  logic [1:0] expected;
  logic [3:0] group;
  logic       started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 2'd0;
      started <= 1'b0;
    end else if (take) begin
      expected <= token[1:0] + 2'd1;
      started <= 1'b1;
      if (token[1:0] == 2'd0)
        group <= token[5:2];
    end
  end

  always_comb begin
    if (checking && rst_n && take) begin
`ifdef WRONG_ORDER
      assert (token[1:0] == expected + 2'd1);
`else
      assert (token[1:0] == expected);
`endif
      if (expected != 2'd0)
        assert (token[5:2] == group);
      if (pass_zero_first && !started)
        assert (token[4:2] == 3'd0);
    end
  end

endmodule

module pixel_order_slice (
  input logic         reset_next,
  input logic         quad_valid_next,
  input logic [63:0]  quad_data_next,
  input logic         plane_valid_next,
  input logic [127:0] plane_data_next,
  input logic         beat_take_next
);

  logic clk;

  formal_clock u_clock (.clk);

  // INPUTS
  logic         rst_n = 1'b0;
  logic         quad_valid;
  logic [63:0]  quad_data;
  logic         plane_valid;
  logic [127:0] plane_data;
  logic         beat_take;

  always_ff @(posedge clk) begin
    rst_n <= !reset_next;
    quad_valid <= quad_valid_next;
    quad_data <= quad_data_next;
    plane_valid <= plane_valid_next;
    plane_data <= plane_data_next;
    beat_take <= beat_take_next;
  end

  // The slice registers its reset once, so checking starts at the first edge in that reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!u_slice.rst_q)
      checking <= 1'b1;
  end

  qai_slice u_slice (
    .clk, .rst_n, .scan_en (1'b0), .scan_in (4'd0), .scan_out (), .quad_valid, .quad_data, .quad_credit (),
    .plane_valid, .plane_data, .beat_valid (), .beat_data (), .beat_last (), .beat_take, .retire_valid (),
    .retire_slot (), .reset_done (), .fold_event (), .stall_event ()
  );

  // STREAMS
  pixel_order_check u_evaluated (
    .clk, .rst_n (u_slice.rst_q), .checking, .take (u_slice.eval_valid & u_slice.advance),
    .token (u_slice.eval_token), .pass_zero_first (1'b1)
  );

  pixel_order_check u_derivative_input (
    .clk, .rst_n (u_slice.rst_q), .checking, .take (u_slice.final_valid & u_slice.advance),
    .token (u_slice.final_token), .pass_zero_first (1'b1)
  );

  pixel_order_check u_derivative_output (
    .clk, .rst_n (u_slice.rst_q), .checking, .take (u_slice.deriv_valid & u_slice.advance),
    .token (u_slice.deriv_token), .pass_zero_first (1'b1)
  );

`ifdef ORDER_INVARIANTS
  // PIPELINE ORDER
  // Position 0 is the sequencer's token register and position 23 the derivative unit's output.
  // All of them move together with advance, so the valid tokens in them keep the stream order,
  // and the sequencer's next pixel and each monitor's expected pixel continue it.
  localparam int POSITIONS = 24;

  logic [POSITIONS-1:0] position_valid;
  logic [5:0]           position_token [POSITIONS];
  logic                 order_invariants;

  always_comb begin
    position_valid[0] = u_slice.u_sequencer.pixel_valid;
    position_token[0] = {u_slice.u_sequencer.pixel_last, u_slice.u_sequencer.pixel_pass, u_slice.u_sequencer.pixel_index};
    position_valid[1] = u_slice.u_read_stage.valid[1];
    position_token[1] = u_slice.u_read_stage.g_stage[1].data_q[5:0];
    position_valid[2] = u_slice.u_operand_stage.valid[1];
    position_token[2] = u_slice.u_operand_stage.g_stage[1].data_q[5:0];
    position_valid[3] = u_slice.u_plane_eval.valid[1];
    position_token[3] = u_slice.u_plane_eval.side_1[5:0];
    position_valid[4] = u_slice.u_plane_eval.valid[2];
    position_token[4] = u_slice.u_plane_eval.side_2[5:0];
    position_valid[5] = u_slice.u_plane_eval.valid[3];
    position_token[5] = u_slice.u_plane_eval.side_3[5:0];
    position_valid[6] = u_slice.u_plane_eval.valid[4];
    position_token[6] = u_slice.u_plane_eval.side_4[5:0];
    position_valid[7] = u_slice.u_plane_eval.valid[5];
    position_token[7] = u_slice.u_plane_eval.side_5[5:0];
    position_valid[8] = u_slice.u_plane_eval.valid[6];
    position_token[8] = u_slice.u_plane_eval.side_6[5:0];
    position_valid[9] = u_slice.u_plane_eval.valid[7];
    position_token[9] = u_slice.u_plane_eval.side_7[5:0];
    position_valid[10] = u_slice.u_plane_eval.valid[8];
    position_token[10] = u_slice.u_plane_eval.out_side[5:0];
    position_valid[11] = u_slice.u_recip_delay.valid[1];
    position_token[11] = u_slice.u_recip_delay.g_stage[1].data_q[37:32];
    position_valid[12] = u_slice.u_recip_delay.valid[2];
    position_token[12] = u_slice.u_recip_delay.g_stage[2].data_q[37:32];
    position_valid[13] = u_slice.u_recip_delay.valid[3];
    position_token[13] = u_slice.u_recip_delay.g_stage[3].data_q[37:32];
    position_valid[14] = u_slice.u_recip_delay.valid[4];
    position_token[14] = u_slice.u_recip_delay.g_stage[4].data_q[37:32];
    position_valid[15] = u_slice.u_recip_align.valid[1];
    position_token[15] = u_slice.u_recip_align.g_stage[1].data_q[37:32];
    position_valid[16] = u_slice.u_persp_mul.valid[1];
    position_token[16] = u_slice.u_persp_mul.side_1[5:0];
    position_valid[17] = u_slice.u_persp_mul.valid[2];
    position_token[17] = u_slice.u_persp_mul.side_2[5:0];
    position_valid[18] = u_slice.u_persp_mul.valid[3];
    position_token[18] = u_slice.u_persp_mul.out_side[5:0];
    position_valid[19] = u_slice.u_deriv.valid[1];
    position_token[19] = u_slice.u_deriv.side_1[5:0];
    position_valid[20] = u_slice.u_deriv.valid[2];
    position_token[20] = u_slice.u_deriv.side_2[5:0];
    position_valid[21] = u_slice.u_deriv.valid[3];
    position_token[21] = u_slice.u_deriv.side_3[5:0];
    position_valid[22] = u_slice.u_deriv.valid[4];
    position_token[22] = u_slice.u_deriv.side_4[5:0];
    position_valid[23] = u_slice.u_deriv.valid[5];
    position_token[23] = u_slice.u_deriv.out_side[5:0];
  end

  // next token of the sequencer, in the same fields
  logic       source_valid;
  logic [5:0] source_token;

  assign source_valid = u_slice.u_sequencer.current_valid_q;
  assign source_token = {u_slice.u_sequencer.pass_q == u_slice.u_sequencer.current_count_q,
                         u_slice.u_sequencer.pass_q, u_slice.u_sequencer.pixel_q};

  function automatic logic follows(logic [5:0] token, logic [5:0] ahead);
    return token[1:0] == ahead[1:0] + 2'd1 && (token[1:0] == 2'd0 || token[5:2] == ahead[5:2]);
  endfunction

  function automatic logic taken_next(logic [5:0] token, logic [1:0] expected, logic [3:0] group, logic started);
    return token[1:0] == expected && (expected == 2'd0 || token[5:2] == group) && (started || token[4:2] == 3'd0);
  endfunction

  // Each monitor is checked against the nearest valid token upstream of its point, or against the
  // sequencer when there is none.
  function automatic logic monitor_agrees(int point, logic [POSITIONS-1:0] valid, logic [5:0] tokens [POSITIONS],
                                          logic source_valid, logic [5:0] source_token,
                                          logic [1:0] expected, logic [3:0] group, logic started);
    for (int position = POSITIONS - 1; position >= 0; position--)
      if (position <= point && valid[position])
        return taken_next(tokens[position], expected, group, started);
    if (source_valid)
      return taken_next(source_token, expected, group, started);
    return expected == 2'd0;
  endfunction

  always_comb begin
    logic       found;
    logic [5:0] ahead;

    order_invariants = 1'b1;

    // neighbours in stream order, downstream first
    found = 1'b0;
    ahead = '0;
    for (int position = POSITIONS - 1; position >= 0; position--) begin
      if (position_valid[position]) begin
        if (found)
          order_invariants &= follows(position_token[position], ahead);
        found = 1'b1;
        ahead = position_token[position];
      end
    end

    // the sequencer continues the most upstream token, and starts a quad only after pixel 3
    if (found) begin
      if (source_valid)
        order_invariants &= follows(source_token, ahead);
      else
        order_invariants &= ahead[1:0] == 2'd3;
    end

    order_invariants &= monitor_agrees(10, position_valid, position_token, source_valid, source_token,
                                       u_evaluated.expected, u_evaluated.group, u_evaluated.started);
    order_invariants &= monitor_agrees(18, position_valid, position_token, source_valid, source_token,
                                       u_derivative_input.expected, u_derivative_input.group,
                                       u_derivative_input.started);
    order_invariants &= monitor_agrees(23, position_valid, position_token, source_valid, source_token,
                                       u_derivative_output.expected, u_derivative_output.group,
                                       u_derivative_output.started);
  end

  always_comb begin
    if (checking)
      assert (order_invariants);
  end
`endif

endmodule
