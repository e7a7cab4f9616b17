// Core reset distribution: synchronizer, one level-1 register and one level-2 register per destination.
module qai_reset_tree (
  input  logic       clk,
  input  logic       rst_pin_n,
  output logic [7:0] slice_rst_n,
  output logic       north_rst_n,
  output logic       spine_rst_n,
  output logic       south_rst_n
);

  logic rst_sync_n;
  logic level1_q;
  logic [7:0] slice_q;
  logic north_q;
  logic spine_q;
  logic south_q;

  // SYNCHRONIZER
  qai_reset_sync u_sync (
    .clk        (clk),
    .rst_pin_n  (rst_pin_n),
    .rst_sync_n (rst_sync_n)
  );

  // LEVEL 1
  always_ff @(posedge clk) begin
    level1_q <= rst_sync_n;
  end

  // LEVEL 2
  // Every destination has its own register, and each must be kept through synthesis so that the
  // tree keeps one depth and the slices can be placed apart.
  always_ff @(posedge clk) begin
    slice_q <= {8{level1_q}};
    north_q <= level1_q;
    spine_q <= level1_q;
    south_q <= level1_q;
  end

  assign slice_rst_n = slice_q;
  assign north_rst_n = north_q;
  assign spine_rst_n = spine_q;
  assign south_rst_n = south_q;

endmodule
