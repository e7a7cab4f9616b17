// Original and mutated plane evaluation on the same inputs.
module formal_clock (output logic clk);
endmodule

module plane_eval_pair (
  input logic        reset_next,
  input logic        advance_next,
  input logic        valid_next,
  input logic [7:0]  side_next,
  input logic        flat_next,
  input logic [31:0] a_next,
  input logic [31:0] b_next,
  input logic [31:0] c_next,
  input logic [14:0] norm_x_next,
  input logic [3:0]  length_x_next,
  input logic [14:0] norm_y_next,
  input logic [3:0]  length_y_next
);

  logic clk;

  formal_clock u_clock (.clk);

  // INPUTS
  logic        rst_n = 1'b0;
  logic        advance;
  logic        in_valid;
  logic [7:0]  in_side;
  logic        in_flat;
  logic [31:0] plane_a;
  logic [31:0] plane_b;
  logic [31:0] plane_c;
  logic [14:0] norm_x;
  logic [3:0]  length_x;
  logic [14:0] norm_y;
  logic [3:0]  length_y;

  always_ff @(posedge clk) begin
    rst_n <= !reset_next;
    advance <= advance_next;
    in_valid <= valid_next;
    in_side <= side_next;
    in_flat <= flat_next;
    plane_a <= a_next;
    plane_b <= b_next;
    plane_c <= c_next;
    norm_x <= norm_x_next;
    length_x <= length_x_next;
    norm_y <= norm_y_next;
    length_y <= length_y_next;
  end

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  // UNITS
  logic        original_valid, mutant_valid;
  logic [7:0]  original_side, mutant_side;
  logic [31:0] original_value, mutant_value;

  qai_plane_eval u_original (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid, .in_side, .in_flat, .plane_a, .plane_b, .plane_c,
    .norm_x, .length_x, .norm_y, .length_y, .out_valid (original_valid), .out_side (original_side),
    .out_value (original_value)
  );

  qai_plane_eval_mutant u_mutant (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid, .in_side, .in_flat, .plane_a, .plane_b, .plane_c,
    .norm_x, .length_x, .norm_y, .length_y, .out_valid (mutant_valid), .out_side (mutant_side),
    .out_value (mutant_value)
  );

  // INTERFACE
  logic outputs_equal;

  always_comb begin
    outputs_equal = original_valid == mutant_valid;
`ifdef UNQUALIFIED
    outputs_equal &= {original_side, original_value} == {mutant_side, mutant_value};
`else
    if (original_valid)
      outputs_equal &= {original_side, original_value} == {mutant_side, mutant_value};
`endif
  end

`ifdef STAGE_INVARIANTS
  // STAGE INVARIANTS
  logic invariants_hold;

  // Stage 1 loads alike in both copies and from the first reset edge holds the same word.
`define STAGE_1(u) {u.side_1, u.sum_ax_1, u.carry_ax_1, u.sum_by_1, u.carry_by_1, u.sig_c_1, u.signs_1, u.shifts_1, \
                    u.jam_1, u.exp_max_1, u.kind_1}
`define STAGE_2(u) {u.side_2, u.field_a_2, u.field_b_2, u.sig_c_2, u.signs_2, u.shifts_2, u.jam_2, u.exp_max_2, u.kind_2}
`define STAGE_3(u) {u.side_3, u.term_a_3, u.term_b_3, u.term_c_3, u.negative_count_3, u.exp_max_3, u.kind_3}
`define STAGE_4(u) {u.side_4, u.total_4, u.exp_max_4, u.kind_4}
`define STAGE_5(u) {u.side_5, u.magnitude_5, u.trailing_5, u.sign_5, u.cancel_5, u.exp_max_5, u.kind_5}
`define STAGE_6(u) {u.side_6, u.magnitude_6, u.leading_zeros_6, u.trailing_6, u.sign_6, u.cancel_6, u.exp_max_6, u.kind_6}
`define STAGE_7(u) {u.side_7, u.sig_7, u.guard_7, u.sticky_7, u.exp_7, u.sign_7, u.cancel_7, u.kind_7}

  always_comb begin
    invariants_hold = u_original.valid == u_mutant.valid;
    invariants_hold &= (`STAGE_1(u_original) == `STAGE_1(u_mutant));
    if (u_original.valid[2])
      invariants_hold &= (`STAGE_2(u_original) == `STAGE_2(u_mutant));
    if (u_original.valid[3])
      invariants_hold &= (`STAGE_3(u_original) == `STAGE_3(u_mutant));
    if (u_original.valid[4])
      invariants_hold &= (`STAGE_4(u_original) == `STAGE_4(u_mutant));
    if (u_original.valid[5])
      invariants_hold &= (`STAGE_5(u_original) == `STAGE_5(u_mutant));
    if (u_original.valid[6])
      invariants_hold &= (`STAGE_6(u_original) == `STAGE_6(u_mutant));
    if (u_original.valid[7])
      invariants_hold &= (`STAGE_7(u_original) == `STAGE_7(u_mutant));
  end
`else
  logic invariants_hold;

  assign invariants_hold = 1'b1;
`endif

  // One property, so that the prover strengthens all of it at once.
  always_comb begin
    if (checking)
      assert (outputs_equal && invariants_hold);
  end

endmodule
