// Perspective correction: fp32 product of the interpolated value and w, or the value passed on unchanged.
module qai_persp_mul #(
  parameter int SIDE_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [SIDE_W-1:0] in_side,
  input  logic              use_product,
  input  logic [31:0]       in_value,
  input  logic [31:0]       in_w,
  input  logic [31:0]       in_bypass,
  output logic              out_valid,
  output logic [SIDE_W-1:0] out_side,
  output logic [31:0]       out_value
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_NAN = 2'd1;
  localparam logic [1:0] KIND_INF = 2'd2;
  localparam logic [1:0] KIND_ZERO = 2'd3;

  logic [3:1] valid;
  logic [3:1] stage_clk;

  qai_pipe_ctrl #(
    .STAGES (3)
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
  logic        sign;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        zero_a;
  logic        zero_b;
  logic        max_a;
  logic        max_b;
  logic        nan_a;
  logic        nan_b;
  logic [1:0]  kind;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign sign = in_value[31] ^ in_w[31];
  assign exp_a = in_value[30:23];
  assign exp_b = in_w[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign max_a = exp_a == 8'd255;
  assign max_b = exp_b == 8'd255;
  assign nan_a = max_a & (in_value[22:0] != 23'd0);
  assign nan_b = max_b & (in_w[22:0] != 23'd0);
  assign sig_a = {1'b1, in_value[22:0]};
  assign sig_b = {1'b1, in_w[22:0]};

  always_comb begin
    if (nan_a | nan_b | (max_a & zero_b) | (zero_a & max_b))
      kind = KIND_NAN;
    else if (max_a | max_b)
      kind = KIND_INF;
    else if (zero_a | zero_b)
      kind = KIND_ZERO;
    else
      kind = KIND_NONE;
  end

  // STAGE 1: PARTIAL PRODUCTS
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  qai_mul_csa #(
    .A_W (24),
    .B_W (24)
  ) u_product (
    .a     (sig_a),
    .b     (sig_b),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic [SIDE_W-1:0] side_1;
  logic [47:0]       product_sum_1;
  logic [47:0]       product_carry_1;
  logic [9:0]        exp_1;
  logic              sign_1;
  logic [1:0]        kind_1;
  logic              use_product_1;
  logic [31:0]       bypass_1;

  always_ff @(posedge stage_clk[1]) begin
    side_1 <= in_side;
    product_sum_1 <= product_sum;
    product_carry_1 <= product_carry;
    exp_1 <= 10'(exp_a) + 10'(exp_b) - 10'd127;
    sign_1 <= sign;
    kind_1 <= kind;
    use_product_1 <= use_product;
    bypass_1 <= in_bypass;
  end

  // STAGE 2: FINAL ADDER
  logic [SIDE_W-1:0] side_2;
  logic [47:0]       product_2;
  logic [9:0]        exp_2;
  logic              sign_2;
  logic [1:0]        kind_2;
  logic              use_product_2;
  logic [31:0]       bypass_2;

  always_ff @(posedge stage_clk[2]) begin
    side_2 <= side_1;
    product_2 <= product_sum_1 + product_carry_1;
    exp_2 <= exp_1;
    sign_2 <= sign_1;
    kind_2 <= kind_1;
    use_product_2 <= use_product_1;
    bypass_2 <= bypass_1;
  end

  // STAGE 3: ROUND AND PACK
  logic [23:0] sig;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_normal;
  logic [24:0] rounded;
  logic [9:0]  exp_rounded;
  logic [31:0] product_value;

  always_comb begin
    if (product_2[47]) begin
      sig = product_2[47:24];
      guard = product_2[23];
      sticky = |product_2[22:0];
      exp_normal = exp_2 + 10'd1;
    end else begin
      sig = product_2[46:23];
      guard = product_2[22];
      sticky = |product_2[21:0];
      exp_normal = exp_2;
    end
  end

  assign rounded = 25'(sig) + {24'd0, guard & (sticky | sig[0])};
  assign exp_rounded = exp_normal + {9'd0, rounded[24]};

  always_comb begin
    if (kind_2 == KIND_NAN)
      product_value = 32'h7FC0_0000;
    else if (kind_2 == KIND_INF)
      product_value = {sign_2, 8'hFF, 23'd0};
    else if (kind_2 == KIND_ZERO)
      product_value = {sign_2, 31'd0};
    else if (exp_rounded[9] | (exp_rounded == 10'd0))
      product_value = {sign_2, 31'd0};
    else if (exp_rounded >= 10'd255)
      product_value = {sign_2, 8'hFF, 23'd0};
    else
      product_value = {sign_2, exp_rounded[7:0], rounded[22:0]};
  end

  always_ff @(posedge stage_clk[3]) begin
    out_side <= side_2;
    out_value <= use_product_2 ? product_value : bypass_2;
  end

  assign out_valid = valid[3];

endmodule
