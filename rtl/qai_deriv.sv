// Coarse derivatives: fp32 subtract of pixel 0 from pixels 1 and 2 of each pass.
module qai_deriv #(
  parameter int SIDE_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [SIDE_W-1:0] in_side,
  input  logic [1:0]        in_pixel,
  input  logic [31:0]       in_value,
  output logic              out_valid,
  output logic [SIDE_W-1:0] out_side,
  output logic [31:0]       out_value,
  output logic [31:0]       out_difference
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_NAN = 2'd1;
  localparam logic [1:0] KIND_FIXED = 2'd2;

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

  // PIXEL 0 VALUE
  logic        base_clk;
  logic [31:0] base_q;

  qai_clock_gate u_base_gate (
    .clk      (clk),
    .enable   (in_valid & advance & (in_pixel == 2'd0)),
    .in_reset (~rst_n),
    .scan_en  (scan_en),
    .gclk     (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_q <= in_value;
  end

  // OPERANDS
  // The subtrahend enters with its sign inverted, so the unit adds a and -b.
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [22:0] frac_a;
  logic [22:0] frac_b;
  logic        zero_a;
  logic        zero_b;
  logic        max_a;
  logic        max_b;
  logic        nan_a;
  logic        nan_b;

  assign sign_a = in_value[31];
  assign sign_b = ~base_q[31];
  assign exp_a = in_value[30:23];
  assign exp_b = base_q[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign frac_a = zero_a ? 23'd0 : in_value[22:0];
  assign frac_b = zero_b ? 23'd0 : base_q[22:0];
  assign max_a = exp_a == 8'd255;
  assign max_b = exp_b == 8'd255;
  assign nan_a = max_a & (frac_a != 23'd0);
  assign nan_b = max_b & (frac_b != 23'd0);

  // SPECIAL OPERANDS
  logic [1:0]  kind;
  logic [31:0] fixed;

  always_comb begin
    kind = KIND_NONE;
    fixed = 32'd0;
    if (nan_a | nan_b | (max_a & max_b & (sign_a != sign_b))) begin
      kind = KIND_NAN;
    end else if (max_a) begin
      kind = KIND_FIXED;
      fixed = {sign_a, 8'hFF, 23'd0};
    end else if (max_b) begin
      kind = KIND_FIXED;
      fixed = {sign_b, 8'hFF, 23'd0};
    end else if (zero_a & zero_b) begin
      kind = KIND_FIXED;
      fixed = {sign_a & sign_b, 31'd0};
    end
  end

  // STAGE 1: SWAP
  logic swap;

  assign swap = {exp_b, frac_b} > {exp_a, frac_a};

  logic [SIDE_W-1:0] side_1;
  logic [31:0]       value_1;
  logic              sign_1;
  logic [7:0]        exp_1;
  logic [23:0]       big_sig_1;
  logic [23:0]       small_sig_1;
  logic [7:0]        distance_1;
  logic              subtract_1;
  logic [1:0]        kind_1;
  logic [31:0]       fixed_1;

  always_ff @(posedge stage_clk[1]) begin
    side_1 <= in_side;
    value_1 <= in_value;
    sign_1 <= swap ? sign_b : sign_a;
    exp_1 <= swap ? exp_b : exp_a;
    big_sig_1 <= swap ? {~zero_b, frac_b} : {~zero_a, frac_a};
    small_sig_1 <= swap ? {~zero_a, frac_a} : {~zero_b, frac_b};
    distance_1 <= swap ? exp_b - exp_a : exp_a - exp_b;
    subtract_1 <= sign_a ^ sign_b;
    kind_1 <= kind;
    fixed_1 <= fixed;
  end

  // STAGE 2: ALIGN
  // The smaller operand keeps a guard, a round and a sticky bit.
  logic [50:0] small_wide;

  assign small_wide = {small_sig_1, 27'd0} >> ((distance_1 > 8'd27) ? 8'd27 : distance_1);

  logic [SIDE_W-1:0] side_2;
  logic [31:0]       value_2;
  logic              sign_2;
  logic [7:0]        exp_2;
  logic [23:0]       big_sig_2;
  logic [26:0]       small_2;
  logic              subtract_2;
  logic [1:0]        kind_2;
  logic [31:0]       fixed_2;

  always_ff @(posedge stage_clk[2]) begin
    side_2 <= side_1;
    value_2 <= value_1;
    sign_2 <= sign_1;
    exp_2 <= exp_1;
    big_sig_2 <= big_sig_1;
    small_2 <= {small_wide[50:25], |small_wide[24:0]};
    subtract_2 <= subtract_1;
    kind_2 <= kind_1;
    fixed_2 <= fixed_1;
  end

  // STAGE 3: ADD
  logic [SIDE_W-1:0] side_3;
  logic [31:0]       value_3;
  logic              sign_3;
  logic [7:0]        exp_3;
  logic [27:0]       total_3;
  logic [1:0]        kind_3;
  logic [31:0]       fixed_3;

  always_ff @(posedge stage_clk[3]) begin
    side_3 <= side_2;
    value_3 <= value_2;
    sign_3 <= sign_2;
    exp_3 <= exp_2;
    total_3 <= subtract_2 ? {1'b0, big_sig_2, 3'd0} - {1'b0, small_2}
                          : {1'b0, big_sig_2, 3'd0} + {1'b0, small_2};
    kind_3 <= kind_2;
    fixed_3 <= fixed_2;
  end

  // STAGE 4: NORMALIZE
  // A left shift of more than one place only follows a distance of one or less, so no
  // sticky bit is lost.
  logic [4:0]  leading_zeros;
  logic [26:0] shifted;
  logic [23:0] sig;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_normal;

  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 27; bit_index++)
      if (total_3[bit_index])
        leading_zeros = 5'(26 - bit_index);
  end

  assign shifted = total_3[26:0] << leading_zeros;

  always_comb begin
    if (total_3[27]) begin
      sig = total_3[27:4];
      guard = total_3[3];
      sticky = |total_3[2:0];
      exp_normal = 10'(exp_3) + 10'd1;
    end else begin
      sig = shifted[26:3];
      guard = shifted[2];
      sticky = |shifted[1:0];
      exp_normal = 10'(exp_3) - 10'(leading_zeros);
    end
  end

  logic [SIDE_W-1:0] side_4;
  logic [31:0]       value_4;
  logic              sign_4;
  logic [23:0]       sig_4;
  logic              guard_4;
  logic              sticky_4;
  logic [9:0]        exp_4;
  logic              cancel_4;
  logic [1:0]        kind_4;
  logic [31:0]       fixed_4;

  always_ff @(posedge stage_clk[4]) begin
    side_4 <= side_3;
    value_4 <= value_3;
    sign_4 <= sign_3;
    sig_4 <= sig;
    guard_4 <= guard;
    sticky_4 <= sticky;
    exp_4 <= exp_normal;
    cancel_4 <= total_3 == 28'd0;
    kind_4 <= kind_3;
    fixed_4 <= fixed_3;
  end

  // STAGE 5: ROUND AND PACK
  logic [24:0] rounded;
  logic [9:0]  exp_rounded;
  logic [31:0] difference;

  assign rounded = 25'(sig_4) + {24'd0, guard_4 & (sticky_4 | sig_4[0])};
  assign exp_rounded = exp_4 + {9'd0, rounded[24]};

  always_comb begin
    if (kind_4 == KIND_NAN)
      difference = 32'h7FC0_0000;
    else if (kind_4 == KIND_FIXED)
      difference = fixed_4;
    else if (cancel_4)
      difference = 32'd0;
    else if (exp_rounded[9] | (exp_rounded == 10'd0))
      difference = {sign_4, 31'd0};
    else if (exp_rounded >= 10'd255)
      difference = {sign_4, 8'hFF, 23'd0};
    else
      difference = {sign_4, exp_rounded[7:0], rounded[22:0]};
  end

  always_ff @(posedge stage_clk[5]) begin
    out_side <= side_4;
    out_value <= value_4;
    out_difference <= difference;
  end

  assign out_valid = valid[5];

endmodule
