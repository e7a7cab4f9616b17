// Reset synchronizer: the pin is asserted at any time, the output is released and used synchronously.
module qai_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  // ASAP7 scan flops have no asynchronous reset, so the pin is sampled like data. The
  // clock must run while the pin is low; the domain enters reset two cycles after it falls.
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_pin_n};
  end

  assign rst_sync_n = stage_q[1];

endmodule
