// Valid bits and gated clocks for the stages of one pipelined unit.
module qai_pipe_ctrl #(
  parameter int STAGES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              scan_en,
  input  logic              in_valid,
  output logic [STAGES:1]   valid,
  output logic [STAGES:1]   stage_clk
);

  logic [STAGES:0] valid_in;

  assign valid_in = {valid, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else if (advance)
      valid <= valid_in[STAGES-1:0];
  end

  // Stage i loads only when a pixel moves into it.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_gate
    qai_clock_gate u_gate (
      .clk      (clk),
      .enable   (valid_in[stage-1] & advance),
      .in_reset (~rst_n),
      .scan_en  (scan_en),
      .gclk     (stage_clk[stage])
    );
  end

endmodule
