// Unit testbench of the two texture pass-through stages.
module qai_tex_pass_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 1.25;

  logic         clk = 1'b0;
  logic [511:0] tex_in;
  logic [511:0] tex_mid;
  logic [511:0] tex_out;
  logic [511:0] sent [$];
  int           errors = 0;

  always #(PERIOD / 2) clk = !clk;

  qai_tex_pass u_tex_north (
    .clk      (clk),
    .data_in  (tex_in),
    .data_out (tex_mid)
  );

  qai_tex_pass u_tex_south (
    .clk      (clk),
    .data_in  (tex_mid),
    .data_out (tex_out)
  );

  // Walking ones first, so that a bit moved to another position is caught, then random words.
  initial begin
    for (int i = 0; i < 600; i++) begin
      @(negedge clk);
      if (i < 512) begin
        tex_in = 512'd1 << i;
      end else begin
        for (int w = 0; w < 16; w++) begin
          tex_in[w * 32 +: 32] = $urandom;
        end
      end
      sent.push_back(tex_in);
      if (sent.size() > 2) begin
        logic [511:0] want;
        want = sent.pop_front();
        if (tex_out !== want) begin
          $error("word %0d: tex_out differs from tex_in two cycles earlier", i - 2);
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
