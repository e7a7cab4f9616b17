// Two copies of the perspective multiply, whose w operands agree only where the product is used.
module formal_clock (output logic clk);
endmodule

module persp_mul_pair (
  input logic        reset_next,
  input logic        advance_next,
  input logic        valid_next,
  input logic [7:0]  side_next,
  input logic        use_next,
  input logic [31:0] value_next,
  input logic [31:0] w_next,
  input logic [31:0] other_w_next,
  input logic [31:0] bypass_next
);

  logic clk;

  formal_clock u_clock (.clk);

  // INPUTS
  // The second copy's w is the first copy's while a valid pixel uses the product.
  logic        rst_n = 1'b0;
  logic        advance;
  logic        in_valid;
  logic [7:0]  in_side;
  logic        use_product;
  logic [31:0] in_value;
  logic [31:0] original_w;
  logic [31:0] other_w;
  logic [31:0] in_bypass;

  always_ff @(posedge clk) begin
    rst_n <= !reset_next;
    advance <= advance_next;
    in_valid <= valid_next;
    in_side <= side_next;
    use_product <= use_next;
    in_value <= value_next;
    original_w <= w_next;
    other_w <= (valid_next && use_next) ? w_next : other_w_next;
    in_bypass <= bypass_next;
  end

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  // UNITS
  logic        original_valid, other_valid;
  logic [7:0]  original_side, other_side;
  logic [31:0] original_value, other_value;

  qai_persp_mul u_original (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid, .in_side, .use_product, .in_value, .in_w (original_w),
    .in_bypass, .out_valid (original_valid), .out_side (original_side), .out_value (original_value)
  );

  qai_persp_mul u_other (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid, .in_side, .use_product, .in_value, .in_w (other_w),
    .in_bypass, .out_valid (other_valid), .out_side (other_side), .out_value (other_value)
  );

  // PRODUCT CUT
  // The partial products are cut into free values in both copies, with one constraint that the
  // multiplier imposes: equal operands give equal results.
`ifndef FREE_PRODUCT
  always_comb begin
    if ({u_original.sig_a, u_original.sig_b} == {u_other.sig_a, u_other.sig_b})
      assume ({u_original.u_product.sum, u_original.u_product.carry} == {u_other.u_product.sum, u_other.u_product.carry});
  end
`endif

  // INTERFACE
  logic outputs_equal;

  always_comb begin
    outputs_equal = original_valid == other_valid;
`ifdef UNQUALIFIED
    outputs_equal &= {original_side, original_value} == {other_side, other_value};
`else
    if (original_valid)
      outputs_equal &= {original_side, original_value} == {other_side, other_value};
`endif
  end

`ifdef STAGE_INVARIANTS
  // STAGE INVARIANTS
  logic invariants_hold;

  always_comb begin
    invariants_hold = u_original.valid == u_other.valid;
    if (u_original.valid[1])
      invariants_hold &= {u_original.side_1, u_original.use_product_1, u_original.bypass_1} ==
                         {u_other.side_1, u_other.use_product_1, u_other.bypass_1};
    if (u_original.valid[1] && u_original.use_product_1)
      invariants_hold &= {u_original.product_sum_1, u_original.product_carry_1, u_original.exp_1, u_original.sign_1,
                          u_original.kind_1} ==
                         {u_other.product_sum_1, u_other.product_carry_1, u_other.exp_1, u_other.sign_1,
                          u_other.kind_1};
    if (u_original.valid[2])
      invariants_hold &= {u_original.side_2, u_original.use_product_2, u_original.bypass_2} ==
                         {u_other.side_2, u_other.use_product_2, u_other.bypass_2};
    if (u_original.valid[2] && u_original.use_product_2)
      invariants_hold &= {u_original.product_2, u_original.exp_2, u_original.sign_2, u_original.kind_2} ==
                         {u_other.product_2, u_other.exp_2, u_other.sign_2, u_other.kind_2};
  end
`else
  logic invariants_hold;

  assign invariants_hold = 1'b1;
`endif

  always_comb begin
    if (checking)
      assert (outputs_equal && invariants_hold);
  end

endmodule
