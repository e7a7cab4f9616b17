// One register stage of the texture-return bus.
module qai_tex_pass (
  input  logic         clk,
  input  logic [511:0] data_in,
  output logic [511:0] data_out
);

  logic [511:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= data_in;
  end

  assign data_out = stage_q;

endmodule
