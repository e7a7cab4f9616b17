// Reciprocal against reference vectors, with random bubbles and stalls.
`timescale 1ns / 1ps
module qai_recip_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_value;
  logic [31:0] expected;

  always #0.625 clk = ~clk;

  localparam logic [3:0] OP_RECIP = 4'd1;

  logic        out_valid;
  logic [31:0] out_value;

  qai_recip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_value  (in_value),
    .out_valid (out_valid),
    .out_value (out_value)
  );

  // CHECK
  // Expected values queue up as operands enter and leave in the same order as the results.
  logic [31:0] pending [$];
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && advance && in_valid)
      pending.push_back(expected);
    if (rst_n && advance && out_valid) begin
      logic [31:0] wanted;
      checked++;
      wanted = pending.pop_front();
      if (out_value !== wanted) begin
        errors++;
        if (errors < 10)
          $display("BENCH ERROR vector %0d got %h expected %h", checked, out_value, wanted);
      end
    end
  end

  // STIMULUS
  initial begin
    string path;
    int file;
    int count;
    int stall_percent = 20;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "BENCH FAIL no +vectors");
    void'($value$plusargs("stall=%d", stall_percent));
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "BENCH FAIL cannot open %s", path);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    count = 0;
    while (!$feof(file)) begin
      logic [159:0] word;
      if ($fscanf(file, "%h\n", word) != 1)
        break;
      if (word[159:156] != OP_RECIP)
        continue;
      in_value = word[127:96];
      expected = word[31:0];
      in_valid = 1'b1;
      advance = $urandom_range(0, 99) >= stall_percent;
      @(negedge clk);
      while (!advance) begin
        advance = $urandom_range(0, 99) >= stall_percent;
        @(negedge clk);
      end
      count++;
      if ($urandom_range(0, 99) < 10) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    advance = 1'b1;
    repeat (20) @(negedge clk);

    $display("reciprocal: %0d vectors, %0d checked, %0d errors", count, checked, errors);
    if (errors == 0 && checked == count && count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
