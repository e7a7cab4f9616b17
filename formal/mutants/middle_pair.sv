// Reciprocal, aligned delay, w store and perspective multiply of the slice, in two original copies
// whose evaluated pixels agree only while eval_valid is high.
module formal_clock (output logic clk);
endmodule

module middle_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        eval_valid,
  input  logic [7:0]  eval_token,
  input  logic [31:0] eval_value,
  output logic        final_valid,
  output logic [7:0]  final_token,
  output logic [31:0] final_value
);

  import qai_pkg::*;

  // As in qai_slice, from the reciprocal to the perspective multiply.
  logic        eval_first;
  logic        recip_valid;
  logic [31:0] recip_value;
  logic        next_valid;
  logic [7:0]  next_token;
  logic [31:0] next_value;
  logic        aligned_valid;
  logic [7:0]  aligned_token;
  logic [31:0] aligned_value;
  logic        aligned_first;
  logic [31:0] w_value;
  logic        use_product;

  assign eval_first = eval_token[4:2] == 3'd0;

  qai_recip u_recip (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid (eval_valid & eval_first), .in_value (eval_value),
    .out_valid (recip_valid), .out_value (recip_value)
  );

  qai_delay_line #(.WIDTH (40), .DEPTH (4)) u_recip_delay (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid (eval_valid), .in_data ({eval_token, eval_value}),
    .out_valid (next_valid), .out_data ({next_token, next_value})
  );

  qai_delay_line #(.WIDTH (40), .DEPTH (1)) u_recip_align (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid (next_valid), .in_data ({next_token, next_value}),
    .out_valid (aligned_valid), .out_data ({aligned_token, aligned_value})
  );

  assign aligned_first = aligned_token[4:2] == 3'd0;

  qai_w_store u_w_store (
    .clk, .rst_n, .scan_en (1'b0), .write_en (aligned_valid & aligned_first & advance),
    .write_pixel (aligned_token[1:0]), .write_data (recip_value), .read_en (next_valid & advance),
    .read_pixel (next_token[1:0]), .read_data (w_value)
  );

  assign use_product = ~aligned_first & (aligned_token[7:6] == MODE_PERSPECTIVE);

  qai_persp_mul u_persp_mul (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid (aligned_valid), .in_side (aligned_token),
    .use_product, .in_value (aligned_value), .in_w (w_value),
    .in_bypass (aligned_first ? recip_value : aligned_value), .out_valid (final_valid),
    .out_side (final_token), .out_value (final_value)
  );

endmodule

module middle_pair (
  input logic        reset_next,
  input logic        advance_next,
  input logic        valid_next,
  input logic [7:0]  token_next,
  input logic [31:0] value_next,
  input logic [7:0]  other_token_next,
  input logic [31:0] other_value_next
);

  logic clk;

  formal_clock u_clock (.clk);

  // INPUTS
  // The second copy's evaluated pixel is the first copy's while eval_valid is high.
  logic        rst_n = 1'b0;
  logic        advance;
  logic        eval_valid;
  logic [7:0]  eval_token;
  logic [31:0] eval_value;
  logic [7:0]  other_token;
  logic [31:0] other_value;

  always_ff @(posedge clk) begin
    rst_n <= !reset_next;
    advance <= advance_next;
    eval_valid <= valid_next;
    eval_token <= token_next;
    eval_value <= value_next;
    other_token <= valid_next ? token_next : other_token_next;
    other_value <= valid_next ? value_next : other_value_next;
  end

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  // COPIES
  logic        original_valid, other_valid;
  logic [7:0]  original_token, other_final_token;
  logic [31:0] original_value, other_final_value;

  middle_copy u_original (
    .clk, .rst_n, .advance, .eval_valid, .eval_token, .eval_value, .final_valid (original_valid),
    .final_token (original_token), .final_value (original_value)
  );

  middle_copy u_other (
    .clk, .rst_n, .advance, .eval_valid, .eval_token (other_token), .eval_value (other_value),
    .final_valid (other_valid), .final_token (other_final_token), .final_value (other_final_value)
  );

  // PASS ORDER
  // As in the w store proofs, on the first copy's stream.
  logic       take;
  logic [1:0] expected;
  logic [2:0] group_pass;
  logic       started;

  assign take = rst_n && eval_valid && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 2'd0;
      group_pass <= 3'd0;
      started <= 1'b0;
    end else if (take) begin
      expected <= eval_token[1:0] + 2'd1;
      started <= 1'b1;
      if (eval_token[1:0] == 2'd0)
        group_pass <= eval_token[4:2];
    end
  end

`ifndef ANY_ORDER
  always_comb begin
    if (checking && take) begin
      assume (eval_token[1:0] == expected);
      if (expected != 2'd0)
        assume (eval_token[4:2] == group_pass);
      if (!started)
        assume (eval_token[4:2] == 3'd0);
    end
  end
`endif

  // ENTRIES WRITTEN
  // The w store order lemma proves that a later pass reads only entries that pass 0 wrote since
  // the last reset.
  logic [3:0] written;
  logic       read_later;

  assign read_later = rst_n && u_original.next_valid && advance && u_original.next_token[4:2] != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      written <= 4'd0;
    else if (u_original.aligned_valid && u_original.aligned_first && advance)
      written[u_original.aligned_token[1:0]] <= 1'b1;
  end

`ifndef ANY_ORDER
  always_comb begin
    if (checking && read_later)
      assume (written[u_original.next_token[1:0]]);
  end
`endif

  // ARITHMETIC CUTS
  // The multipliers and the coefficient table are free in both copies, constrained only to give
  // equal results for equal operands.
  always_comb begin
    if (u_original.u_recip.u_square.a == u_other.u_recip.u_square.a &&
        u_original.u_recip.u_square.b == u_other.u_recip.u_square.b)
      assume ({u_original.u_recip.u_square.sum, u_original.u_recip.u_square.carry} ==
              {u_other.u_recip.u_square.sum, u_other.u_recip.u_square.carry});
    if (u_original.u_recip.u_linear.a == u_other.u_recip.u_linear.a &&
        u_original.u_recip.u_linear.b == u_other.u_recip.u_linear.b)
      assume ({u_original.u_recip.u_linear.sum, u_original.u_recip.u_linear.carry} ==
              {u_other.u_recip.u_linear.sum, u_other.u_recip.u_linear.carry});
    if (u_original.u_recip.u_quadratic.a == u_other.u_recip.u_quadratic.a &&
        u_original.u_recip.u_quadratic.b == u_other.u_recip.u_quadratic.b)
      assume ({u_original.u_recip.u_quadratic.sum, u_original.u_recip.u_quadratic.carry} ==
              {u_other.u_recip.u_quadratic.sum, u_other.u_recip.u_quadratic.carry});
    if (u_original.u_recip.u_table.index == u_other.u_recip.u_table.index)
      assume ({u_original.u_recip.u_table.c0, u_original.u_recip.u_table.c1, u_original.u_recip.u_table.c2} ==
              {u_other.u_recip.u_table.c0, u_other.u_recip.u_table.c1, u_other.u_recip.u_table.c2});
    if (u_original.u_persp_mul.u_product.a == u_other.u_persp_mul.u_product.a &&
        u_original.u_persp_mul.u_product.b == u_other.u_persp_mul.u_product.b)
      assume ({u_original.u_persp_mul.u_product.sum, u_original.u_persp_mul.u_product.carry} ==
              {u_other.u_persp_mul.u_product.sum, u_other.u_persp_mul.u_product.carry});
  end

  // INTERFACE
  logic outputs_equal;

  always_comb begin
    outputs_equal = original_valid == other_valid;
`ifdef UNQUALIFIED
    outputs_equal &= {original_token, original_value} == {other_final_token, other_final_value};
`else
    if (original_valid)
      outputs_equal &= {original_token, original_value} == {other_final_token, other_final_value};
`endif
  end

  // INVARIANTS
`define RECIP_1(u) {u.c0_1, u.c1_1, u.c2_1, u.offset_1, u.square_sum_1, u.square_carry_1, u.use_table_1, u.fixed_1}
`define RECIP_2(u) {u.c0_2, u.c2_2, u.square_2, u.linear_sum_2, u.linear_carry_2, u.use_table_2, u.fixed_2}
`define RECIP_3(u) {u.c0_3, u.linear_3, u.quadratic_sum_3, u.quadratic_carry_3, u.use_table_3, u.fixed_3}
`define RECIP_4(u) {u.c0_4, u.linear_4, u.quadratic_4, u.use_table_4, u.fixed_4}
`define PERSP_KEEP(u, k) {u.side_``k, u.use_product_``k, u.bypass_``k}

  logic       invariants_hold;
  logic [2:0] delay_passes [4:1];

  always_comb begin
    delay_passes[1] = u_original.u_recip_delay.g_stage[1].data_q[36:34];
    delay_passes[2] = u_original.u_recip_delay.g_stage[2].data_q[36:34];
    delay_passes[3] = u_original.u_recip_delay.g_stage[3].data_q[36:34];
    delay_passes[4] = u_original.u_recip_delay.g_stage[4].data_q[36:34];
  end

  always_comb begin
    invariants_hold = u_original.u_recip_delay.valid == u_other.u_recip_delay.valid &&
                      u_original.u_recip_align.valid == u_other.u_recip_align.valid &&
                      u_original.u_recip.valid == u_other.u_recip.valid &&
                      u_original.u_persp_mul.valid == u_other.u_persp_mul.valid;
    if (u_original.u_recip_delay.valid[1])
      invariants_hold &= u_original.u_recip_delay.g_stage[1].data_q == u_other.u_recip_delay.g_stage[1].data_q;
    if (u_original.u_recip_delay.valid[2])
      invariants_hold &= u_original.u_recip_delay.g_stage[2].data_q == u_other.u_recip_delay.g_stage[2].data_q;
    if (u_original.u_recip_delay.valid[3])
      invariants_hold &= u_original.u_recip_delay.g_stage[3].data_q == u_other.u_recip_delay.g_stage[3].data_q;
    if (u_original.u_recip_delay.valid[4])
      invariants_hold &= u_original.u_recip_delay.g_stage[4].data_q == u_other.u_recip_delay.g_stage[4].data_q;
    if (u_original.u_recip_align.valid[1])
      invariants_hold &= u_original.u_recip_align.g_stage[1].data_q == u_other.u_recip_align.g_stage[1].data_q;
    if (u_original.u_recip.valid[1])
      invariants_hold &= `RECIP_1(u_original.u_recip) == `RECIP_1(u_other.u_recip);
    if (u_original.u_recip.valid[2])
      invariants_hold &= `RECIP_2(u_original.u_recip) == `RECIP_2(u_other.u_recip);
    if (u_original.u_recip.valid[3])
      invariants_hold &= `RECIP_3(u_original.u_recip) == `RECIP_3(u_other.u_recip);
    if (u_original.u_recip.valid[4])
      invariants_hold &= `RECIP_4(u_original.u_recip) == `RECIP_4(u_other.u_recip);
    if (u_original.u_recip.valid[5])
      invariants_hold &= u_original.recip_value == u_other.recip_value;
    for (int stage = 1; stage <= 4; stage++)
      invariants_hold &= u_original.u_recip.valid[stage] ==
                         (u_original.u_recip_delay.valid[stage] && delay_passes[stage] == 3'd0);
    invariants_hold &= u_original.u_recip.valid[5] == (u_original.aligned_valid && u_original.aligned_first);
    if (written[0])
      invariants_hold &= u_original.u_w_store.g_entry[0].w_q == u_other.u_w_store.g_entry[0].w_q;
    if (written[1])
      invariants_hold &= u_original.u_w_store.g_entry[1].w_q == u_other.u_w_store.g_entry[1].w_q;
    if (written[2])
      invariants_hold &= u_original.u_w_store.g_entry[2].w_q == u_other.u_w_store.g_entry[2].w_q;
    if (written[3])
      invariants_hold &= u_original.u_w_store.g_entry[3].w_q == u_other.u_w_store.g_entry[3].w_q;
    if (u_original.aligned_valid && !u_original.aligned_first)
      invariants_hold &= u_original.w_value == u_other.w_value;
    if (u_original.u_persp_mul.valid[1])
      invariants_hold &= `PERSP_KEEP(u_original.u_persp_mul, 1) == `PERSP_KEEP(u_other.u_persp_mul, 1);
    if (u_original.u_persp_mul.valid[1] && u_original.u_persp_mul.use_product_1)
      invariants_hold &= {u_original.u_persp_mul.product_sum_1, u_original.u_persp_mul.product_carry_1,
                          u_original.u_persp_mul.exp_1, u_original.u_persp_mul.sign_1, u_original.u_persp_mul.kind_1} ==
                         {u_other.u_persp_mul.product_sum_1, u_other.u_persp_mul.product_carry_1,
                          u_other.u_persp_mul.exp_1, u_other.u_persp_mul.sign_1, u_other.u_persp_mul.kind_1};
    if (u_original.u_persp_mul.valid[2])
      invariants_hold &= `PERSP_KEEP(u_original.u_persp_mul, 2) == `PERSP_KEEP(u_other.u_persp_mul, 2);
    if (u_original.u_persp_mul.valid[2] && u_original.u_persp_mul.use_product_2)
      invariants_hold &= {u_original.u_persp_mul.product_2, u_original.u_persp_mul.exp_2, u_original.u_persp_mul.sign_2,
                          u_original.u_persp_mul.kind_2} ==
                         {u_other.u_persp_mul.product_2, u_other.u_persp_mul.exp_2, u_other.u_persp_mul.sign_2,
                          u_other.u_persp_mul.kind_2};
  end

  always_comb begin
    if (checking)
      assert (outputs_equal && invariants_hold);
  end

endmodule
