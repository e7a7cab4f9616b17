// Plane evaluation A*x + B*y + C as a fused three-input add with one rounding.
module qai_plane_eval #(
  parameter int SIDE_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [SIDE_W-1:0] in_side,
  input  logic              in_flat,
  input  logic [31:0]       plane_a,
  input  logic [31:0]       plane_b,
  input  logic [31:0]       plane_c,
  input  logic [14:0]       norm_x,
  input  logic [3:0]        length_x,
  input  logic [14:0]       norm_y,
  input  logic [3:0]        length_y,
  output logic              out_valid,
  output logic [SIDE_W-1:0] out_side,
  output logic [31:0]       out_value
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_NAN = 2'd1;
  localparam logic [1:0] KIND_INF = 2'd2;
  localparam logic [1:0] KIND_ZERO = 2'd3;

  logic [8:1] valid;
  logic [8:1] stage_clk;

  qai_pipe_ctrl #(
    .STAGES (8)
  ) u_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .valid     (valid),
    .stage_clk (stage_clk)
  );

  // OPERANDS
  // Flat mode replaces A and B by zeros with the sign of C, so the sum is C itself with the
  // flush, NaN and signed-zero rules of the normal path.
  logic [31:0] term_a;
  logic [31:0] term_b;
  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        max_a;
  logic        max_b;
  logic        max_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic [23:0] sig_c;

  assign term_a = in_flat ? {plane_c[31], 31'd0} : plane_a;
  assign term_b = in_flat ? {plane_c[31], 31'd0} : plane_b;

  assign {sign_a, exp_a} = term_a[31:23];
  assign {sign_b, exp_b} = term_b[31:23];
  assign {sign_c, exp_c} = plane_c[31:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign max_a = exp_a == 8'd255;
  assign max_b = exp_b == 8'd255;
  assign max_c = exp_c == 8'd255;
  assign nan_a = max_a & (term_a[22:0] != 23'd0);
  assign nan_b = max_b & (term_b[22:0] != 23'd0);
  assign nan_c = max_c & (plane_c[22:0] != 23'd0);
  assign sig_a = zero_a ? 24'd0 : {1'b1, term_a[22:0]};
  assign sig_b = zero_b ? 24'd0 : {1'b1, term_b[22:0]};
  assign sig_c = zero_c ? 24'd0 : {1'b1, plane_c[22:0]};

  // SPECIAL OPERANDS
  logic       positive_inf;
  logic       negative_inf;
  logic [1:0] kind;
  logic       kind_sign;

  assign positive_inf = (max_a & ~nan_a & ~sign_a) | (max_b & ~nan_b & ~sign_b) | (max_c & ~nan_c & ~sign_c);
  assign negative_inf = (max_a & ~nan_a & sign_a) | (max_b & ~nan_b & sign_b) | (max_c & ~nan_c & sign_c);

  always_comb begin
    kind = KIND_NONE;
    kind_sign = 1'b0;
    if (nan_a | nan_b | nan_c | (positive_inf & negative_inf)) begin
      kind = KIND_NAN;
    end else if (positive_inf | negative_inf) begin
      kind = KIND_INF;
      kind_sign = negative_inf;
    end else if (zero_a & zero_b & zero_c) begin
      kind = KIND_ZERO;
      kind_sign = sign_a & sign_b & sign_c;
    end
  end

  // FIELD EXPONENTS
  logic [8:0] field_exp_a;
  logic [8:0] field_exp_b;
  logic [8:0] field_exp_c;
  logic [8:0] exp_max;
  logic [5:0] shift_a;
  logic [5:0] shift_b;
  logic [5:0] shift_c;

  assign field_exp_a = zero_a ? 9'd0 : 9'(exp_a) + 9'(length_x);
  assign field_exp_b = zero_b ? 9'd0 : 9'(exp_b) + 9'(length_y);
  assign field_exp_c = zero_c ? 9'd0 : 9'(exp_c) + 9'd1;

  always_comb begin
    exp_max = field_exp_a;
    if (field_exp_b > exp_max)
      exp_max = field_exp_b;
    if (field_exp_c > exp_max)
      exp_max = field_exp_c;
  end

  function automatic logic [5:0] saturate(logic [8:0] difference);
    return (difference > 9'd63) ? 6'd63 : difference[5:0];
  endfunction

  assign shift_a = saturate(exp_max - field_exp_a);
  assign shift_b = saturate(exp_max - field_exp_b);
  assign shift_c = saturate(exp_max - field_exp_c);

  // JAM BITS
  // A product of an odd centre has the trailing zeros of the significand plus 15 - k, so the
  // jam bit of each term is known here, long before the field itself.
  function automatic logic [4:0] trailing_zeros(logic [23:0] value);
    logic [4:0] count;
    count = 5'd24;
    for (int bit_index = 23; bit_index >= 0; bit_index--)
      if (value[bit_index])
        count = 5'(bit_index);
    return count;
  endfunction

  logic [6:0] lowest_a;
  logic [6:0] lowest_b;
  logic [6:0] lowest_c;
  logic [2:0] jam;

  assign lowest_a = 7'(trailing_zeros(sig_a)) + 7'd37 - 7'(length_x);
  assign lowest_b = 7'(trailing_zeros(sig_b)) + 7'd37 - 7'(length_y);
  assign lowest_c = 7'(trailing_zeros(sig_c)) + 7'd37;
  assign jam[0] = ~zero_a & (lowest_a <= 7'(shift_a));
  assign jam[1] = ~zero_b & (lowest_b <= 7'(shift_b));
  assign jam[2] = ~zero_c & (lowest_c <= 7'(shift_c));

  // PRODUCTS
  logic [38:0] sum_ax;
  logic [38:0] carry_ax;
  logic [38:0] sum_by;
  logic [38:0] carry_by;

  qai_mul_csa #(
    .A_W (24),
    .B_W (15)
  ) u_mul_ax (
    .a     (sig_a),
    .b     (norm_x),
    .sum   (sum_ax),
    .carry (carry_ax)
  );

  qai_mul_csa #(
    .A_W (24),
    .B_W (15)
  ) u_mul_by (
    .a     (sig_b),
    .b     (norm_y),
    .sum   (sum_by),
    .carry (carry_by)
  );

  // STAGE 1
  logic [SIDE_W-1:0] side_1;
  logic [38:0]       sum_ax_1;
  logic [38:0]       carry_ax_1;
  logic [38:0]       sum_by_1;
  logic [38:0]       carry_by_1;
  logic [23:0]       sig_c_1;
  logic [2:0]        signs_1;
  logic [17:0]       shifts_1;
  logic [2:0]        jam_1;
  logic [8:0]        exp_max_1;
  logic [2:0]        kind_1;

  always_ff @(posedge stage_clk[1]) begin
    side_1 <= in_side;
    sum_ax_1 <= sum_ax;
    carry_ax_1 <= carry_ax;
    sum_by_1 <= sum_by;
    carry_by_1 <= carry_by;
    sig_c_1 <= sig_c;
    signs_1 <= {sign_c, sign_b, sign_a};
    shifts_1 <= {shift_c, shift_b, shift_a};
    jam_1 <= jam;
    exp_max_1 <= exp_max;
    kind_1 <= {kind_sign, kind};
  end

  // STAGE 2: PRODUCT ADDERS
  logic [SIDE_W-1:0] side_2;
  logic [38:0]       field_a_2;
  logic [38:0]       field_b_2;
  logic [23:0]       sig_c_2;
  logic [2:0]        signs_2;
  logic [17:0]       shifts_2;
  logic [2:0]        jam_2;
  logic [8:0]        exp_max_2;
  logic [2:0]        kind_2;

  always_ff @(posedge stage_clk[2]) begin
    side_2 <= side_1;
    field_a_2 <= sum_ax_1 + carry_ax_1;
    field_b_2 <= sum_by_1 + carry_by_1;
    sig_c_2 <= sig_c_1;
    signs_2 <= signs_1;
    shifts_2 <= shifts_1;
    jam_2 <= jam_1;
    exp_max_2 <= exp_max_1;
    kind_2 <= kind_1;
  end

  // STAGE 3: ALIGNMENT
  // Bit 0 of an aligned term is a jam bit, set when any bit at or below it was shifted
  // out, so the sum keeps a sticky record of every dropped bit.
  function automatic logic [60:0] align(logic [38:0] field, logic [5:0] shift, logic jam_bit);
    logic [60:0] shifted;
    shifted = 61'({3'd0, field, 22'd0} >> shift);
    shifted[0] = jam_bit;
    return shifted;
  endfunction

  // Negative terms are inverted here, and their count is added as a fourth row in the next stage.
  function automatic logic [63:0] signed_term(logic [60:0] aligned, logic negative);
    return negative ? ~{3'd0, aligned} : {3'd0, aligned};
  endfunction

  logic [SIDE_W-1:0] side_3;
  logic [63:0]       term_a_3;
  logic [63:0]       term_b_3;
  logic [63:0]       term_c_3;
  logic [1:0]        negative_count_3;
  logic [8:0]        exp_max_3;
  logic [2:0]        kind_3;

  always_ff @(posedge stage_clk[3]) begin
    side_3 <= side_2;
    term_a_3 <= signed_term(align(field_a_2, shifts_2[5:0], jam_2[0]), signs_2[0]);
    term_b_3 <= signed_term(align(field_b_2, shifts_2[11:6], jam_2[1]), signs_2[1]);
    term_c_3 <= signed_term(align({sig_c_2, 15'd0}, shifts_2[17:12], jam_2[2]), signs_2[2]);
    negative_count_3 <= 2'(signs_2[0]) + 2'(signs_2[1]) + 2'(signs_2[2]);
    exp_max_3 <= exp_max_2;
    kind_3 <= kind_2;
  end

  // STAGE 4: SIGNED SUM
  logic [3:0][63:0] sum_rows;
  logic [63:0]      sum_row;
  logic [63:0]      carry_row;

  assign sum_rows[0] = term_a_3;
  assign sum_rows[1] = term_b_3;
  assign sum_rows[2] = term_c_3;
  assign sum_rows[3] = 64'(negative_count_3);

  qai_csa_tree #(
    .ROWS  (4),
    .WIDTH (64)
  ) u_sum_tree (
    .rows  (sum_rows),
    .sum   (sum_row),
    .carry (carry_row)
  );

  logic [SIDE_W-1:0] side_4;
  logic [63:0]       total_4;
  logic [8:0]        exp_max_4;
  logic [2:0]        kind_4;

  always_ff @(posedge stage_clk[4]) begin
    side_4 <= side_3;
    total_4 <= sum_row + carry_row;
    exp_max_4 <= exp_max_3;
    kind_4 <= kind_3;
  end

  // STAGE 5: MAGNITUDE
  logic [SIDE_W-1:0] side_5;
  logic [62:0]       magnitude_5;
  logic [5:0]        trailing_5;
  logic              sign_5;
  logic              cancel_5;
  logic [8:0]        exp_max_5;
  logic [2:0]        kind_5;

  logic [5:0] total_trailing;

  always_comb begin
    total_trailing = 6'd63;
    for (int bit_index = 62; bit_index >= 0; bit_index--)
      if (total_4[bit_index])
        total_trailing = 6'(bit_index);
  end

  always_ff @(posedge stage_clk[5]) begin
    side_5 <= side_4;
    trailing_5 <= total_trailing;
    magnitude_5 <= total_4[63] ? 63'(-total_4) : total_4[62:0];
    sign_5 <= total_4[63];
    cancel_5 <= total_4 == 64'd0;
    exp_max_5 <= exp_max_4;
    kind_5 <= kind_4;
  end

  // STAGE 6: LEADING ZEROS
  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd0;
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if (magnitude_5[bit_index])
        leading_zeros = 6'(62 - bit_index);
  end

  logic [SIDE_W-1:0] side_6;
  logic [62:0]       magnitude_6;
  logic [5:0]        leading_zeros_6;
  logic [5:0]        trailing_6;
  logic              sign_6;
  logic              cancel_6;
  logic [8:0]        exp_max_6;
  logic [2:0]        kind_6;

  always_ff @(posedge stage_clk[6]) begin
    side_6 <= side_5;
    magnitude_6 <= magnitude_5;
    leading_zeros_6 <= leading_zeros;
    trailing_6 <= trailing_5;
    sign_6 <= sign_5;
    cancel_6 <= cancel_5;
    exp_max_6 <= exp_max_5;
    kind_6 <= kind_5;
  end

  // STAGE 7: NORMALIZE
  // The sticky bit covers the magnitude below its leading one minus 24, which is set
  // exactly when the lowest one lies there. Negation keeps the trailing zeros.
  logic [62:0] normalized;
  logic [5:0]  leading_one;
  logic        sticky;

  assign normalized = magnitude_6 << leading_zeros_6;
  assign leading_one = 6'd62 - leading_zeros_6;
  assign sticky = (leading_one >= 6'd25) & (trailing_6 <= leading_one - 6'd25);

  logic [SIDE_W-1:0] side_7;
  logic [23:0]       sig_7;
  logic              guard_7;
  logic              sticky_7;
  logic [9:0]        exp_7;
  logic              sign_7;
  logic              cancel_7;
  logic [2:0]        kind_7;

  always_ff @(posedge stage_clk[7]) begin
    side_7 <= side_6;
    sig_7 <= normalized[62:39];
    guard_7 <= normalized[38];
    sticky_7 <= sticky;
    exp_7 <= 10'(exp_max_6) + 10'd1 - 10'(leading_zeros_6);
    sign_7 <= sign_6;
    cancel_7 <= cancel_6;
    kind_7 <= kind_6;
  end

  // STAGE 8: ROUND AND PACK
  logic [24:0] rounded;
  logic [9:0]  exp_rounded;
  logic [31:0] result;

  assign rounded = 25'(sig_7) + {24'd0, guard_7 & (sticky_7 | sig_7[0])};
  assign exp_rounded = exp_7 + {9'd0, rounded[24]};

  always_comb begin
    if (kind_7[1:0] == KIND_NAN)
      result = 32'h7FC0_0000;
    else if (kind_7[1:0] == KIND_INF)
      result = {kind_7[2], 8'hFF, 23'd0};
    else if (kind_7[1:0] == KIND_ZERO)
      result = {kind_7[2], 31'd0};
    else if (cancel_7)
      result = 32'd0;
    else if (exp_rounded[9] | (exp_rounded == 10'd0))
      result = {sign_7, 31'd0};
    else if (exp_rounded >= 10'd255)
      result = {sign_7, 8'hFF, 23'd0};
    else
      result = {sign_7, exp_rounded[7:0], rounded[22:0]};
  end

  always_ff @(posedge stage_clk[8]) begin
    out_side <= side_7;
    out_value <= result;
  end

  assign out_valid = valid[8];

endmodule
