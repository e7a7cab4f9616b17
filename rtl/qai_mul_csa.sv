// Unsigned multiplier up to the carry-save pair: partial products and a full-adder tree.
module qai_mul_csa #(
  parameter int A_W = 24,
  parameter int B_W = 16
) (
  input  logic [A_W-1:0]     a,
  input  logic [B_W-1:0]     b,
  output logic [A_W+B_W-1:0] sum,
  output logic [A_W+B_W-1:0] carry
);

  logic [B_W-1:0][A_W+B_W-1:0] partial;

  for (genvar row = 0; row < B_W; row++) begin : g_partial
    assign partial[row] = b[row] ? ((A_W+B_W)'(a) << row) : '0;
  end

  qai_csa_tree #(
    .ROWS  (B_W),
    .WIDTH (A_W + B_W)
  ) u_tree (
    .rows  (partial),
    .sum   (sum),
    .carry (carry)
  );

endmodule
