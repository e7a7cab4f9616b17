// Reciprocal of the interpolated 1/w by quadratic interpolation from coefficient tables.
module qai_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  output logic        out_valid,
  output logic [31:0] out_value
);

  logic [5:1] valid;
  logic [5:1] stage_clk;

  qai_pipe_ctrl #(
    .STAGES (5)
  ) u_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .valid     (valid),
    .stage_clk (stage_clk)
  );

  // OPERAND
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [15:0] offset;
  logic [7:0]  table_exp;
  logic        use_table;
  logic [31:0] fixed;

  assign {sign, exponent, fraction} = in_value;
  assign offset = fraction[15:0];
  assign table_exp = 8'd253 - exponent;

  // Every result other than a table fraction is known from the operand alone. For a
  // table result, fixed carries the sign and exponent.
  always_comb begin
    use_table = 1'b0;
    if (exponent == 8'd255) begin
      fixed = (fraction != 23'd0) ? 32'h7FC0_0000 : {sign, 31'd0};
    end else if (exponent == 8'd0) begin
      fixed = {sign, 8'hFF, 23'd0};
    end else if (fraction == 23'd0) begin
      fixed = (exponent == 8'd254) ? {sign, 31'd0} : {sign, 8'd254 - exponent, 23'd0};
    end else if (exponent >= 8'd253) begin
      fixed = {sign, 31'd0};
    end else begin
      use_table = 1'b1;
      fixed = {sign, table_exp, 23'd0};
    end
  end

  // STAGE 1: TABLE READ AND OFFSET SQUARE
  logic [25:0] c0;
  logic [15:0] c1;
  logic [9:0]  c2;
  logic [31:0] square_sum;
  logic [31:0] square_carry;

  qai_recip_table u_table (
    .index (fraction[22:16]),
    .c0    (c0),
    .c1    (c1),
    .c2    (c2)
  );

  qai_mul_csa #(
    .A_W (16),
    .B_W (16)
  ) u_square (
    .a     (offset),
    .b     (offset),
    .sum   (square_sum),
    .carry (square_carry)
  );

  logic [25:0] c0_1;
  logic [15:0] c1_1;
  logic [9:0]  c2_1;
  logic [15:0] offset_1;
  logic [31:0] square_sum_1;
  logic [31:0] square_carry_1;
  logic        use_table_1;
  logic [31:0] fixed_1;

  always_ff @(posedge stage_clk[1]) begin
    c0_1 <= c0;
    c1_1 <= c1;
    c2_1 <= c2;
    offset_1 <= offset;
    square_sum_1 <= square_sum;
    square_carry_1 <= square_carry;
    use_table_1 <= use_table;
    fixed_1 <= fixed;
  end

  // STAGE 2: SQUARE ADDER, LINEAR TERM PRODUCT
  logic [31:0] square;
  logic [31:0] linear_sum;
  logic [31:0] linear_carry;

  assign square = square_sum_1 + square_carry_1;

  qai_mul_csa #(
    .A_W (16),
    .B_W (16)
  ) u_linear (
    .a     (c1_1),
    .b     (offset_1),
    .sum   (linear_sum),
    .carry (linear_carry)
  );

  logic [25:0] c0_2;
  logic [9:0]  c2_2;
  logic [15:0] square_2;
  logic [31:0] linear_sum_2;
  logic [31:0] linear_carry_2;
  logic        use_table_2;
  logic [31:0] fixed_2;

  always_ff @(posedge stage_clk[2]) begin
    c0_2 <= c0_1;
    c2_2 <= c2_1;
    square_2 <= square[31:16];
    linear_sum_2 <= linear_sum;
    linear_carry_2 <= linear_carry;
    use_table_2 <= use_table_1;
    fixed_2 <= fixed_1;
  end

  // STAGE 3: LINEAR TERM ADDER, QUADRATIC TERM PRODUCT
  logic [31:0] linear;
  logic [25:0] quadratic_sum;
  logic [25:0] quadratic_carry;

  assign linear = linear_sum_2 + linear_carry_2;

  qai_mul_csa #(
    .A_W (16),
    .B_W (10)
  ) u_quadratic (
    .a     (square_2),
    .b     (c2_2),
    .sum   (quadratic_sum),
    .carry (quadratic_carry)
  );

  logic [25:0] c0_3;
  logic [23:0] linear_3;
  logic [25:0] quadratic_sum_3;
  logic [25:0] quadratic_carry_3;
  logic        use_table_3;
  logic [31:0] fixed_3;

  always_ff @(posedge stage_clk[3]) begin
    c0_3 <= c0_2;
    linear_3 <= linear[31:8];
    quadratic_sum_3 <= quadratic_sum;
    quadratic_carry_3 <= quadratic_carry;
    use_table_3 <= use_table_2;
    fixed_3 <= fixed_2;
  end

  // STAGE 4: QUADRATIC TERM ADDER
  logic [25:0] quadratic;

  assign quadratic = quadratic_sum_3 + quadratic_carry_3;

  logic [25:0] c0_4;
  logic [23:0] linear_4;
  logic [16:0] quadratic_4;
  logic        use_table_4;
  logic [31:0] fixed_4;

  always_ff @(posedge stage_clk[4]) begin
    c0_4 <= c0_3;
    linear_4 <= linear_3;
    quadratic_4 <= quadratic[25:9];
    use_table_4 <= use_table_3;
    fixed_4 <= fixed_3;
  end

  // STAGE 5: SUM AND PACK
  // The sum wraps modulo 2^30 by design, because c0 of the first interval is stored modulo 1.
  logic [2:0][29:0] terms;
  logic [29:0]      terms_sum;
  logic [29:0]      terms_carry;
  logic [29:0]      fraction_sum;

  assign terms[0] = {c0_4, 4'd0};
  assign terms[1] = ~30'(linear_4);
  assign terms[2] = 30'(quadratic_4);

  qai_csa_tree #(
    .ROWS  (3),
    .WIDTH (30)
  ) u_terms (
    .rows  (terms),
    .sum   (terms_sum),
    .carry (terms_carry)
  );

  assign fraction_sum = terms_sum + terms_carry + 30'd1;

  always_ff @(posedge stage_clk[5]) begin
    out_value <= use_table_4 ? {fixed_4[31:23], fraction_sum[29:7]} : fixed_4;
  end

  assign out_valid = valid[5];

endmodule
