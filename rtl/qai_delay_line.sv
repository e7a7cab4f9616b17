// Fixed-length pipeline delay that moves with the slice's advance signal.
module qai_delay_line #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH:1] valid;
  logic [DEPTH:1] stage_clk;

  qai_pipe_ctrl #(
    .STAGES (DEPTH)
  ) u_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .valid     (valid),
    .stage_clk (stage_clk)
  );

  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
    logic [WIDTH-1:0] data_q;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        data_q <= in_data;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        data_q <= g_stage[stage-1].data_q;
      end
    end
  end

  assign out_valid = valid[DEPTH];
  assign out_data = g_stage[DEPTH].data_q;

endmodule
