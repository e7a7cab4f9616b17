// Derivative subtract against reference vectors, with random bubbles and stalls.
`timescale 1ns / 1ps
module qai_deriv_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_pixel = 2'd0;
  logic [31:0] in_value;

  always #0.625 clk = ~clk;

  // A vector a - b enters as pixel 0 = b and pixels 1 and 2 = a, so ddx and ddy both check it.
  localparam logic [3:0] OP_SUB = 4'd3;

  logic        out_valid;
  logic [1:0]  out_pixel;
  logic [31:0] out_value;
  logic [31:0] out_difference;

  qai_deriv #(
    .SIDE_W (2)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_side        (in_pixel),
    .in_pixel       (in_pixel),
    .in_value       (in_value),
    .out_valid      (out_valid),
    .out_side       (out_pixel),
    .out_value      (out_value),
    .out_difference (out_difference)
  );

  // VECTORS
  localparam int MAX_VECTORS = 200000;

  logic [31:0] pixels [MAX_VECTORS][4];
  logic [31:0] ddx [MAX_VECTORS];
  logic [31:0] ddy [MAX_VECTORS];

  // CHECK
  int checked = 0;
  int errors = 0;
  int out_pixel_count = 0;

  always @(posedge clk) begin
    if (rst_n && advance && out_valid) begin
      int vector;
      vector = out_pixel_count / 4;
      if (out_pixel != 2'(out_pixel_count) || out_value !== pixels[vector][out_pixel]) begin
        errors++;
        $display("BENCH ERROR vector %0d pixel %0d value %h out of step", vector, out_pixel, out_value);
      end
      if (out_pixel == 2'd1 && out_difference !== ddx[vector]) begin
        errors++;
        if (errors < 10)
          $display("BENCH ERROR vector %0d ddx got %h expected %h", vector, out_difference, ddx[vector]);
      end
      if (out_pixel == 2'd2) begin
        if (out_difference !== ddy[vector]) begin
          errors++;
          if (errors < 10)
            $display("BENCH ERROR vector %0d ddy got %h expected %h", vector, out_difference, ddy[vector]);
        end
        checked++;
      end
      out_pixel_count++;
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
    count = 0;
    while (!$feof(file) && count < MAX_VECTORS) begin
      logic [159:0] word;
      if ($fscanf(file, "%h\n", word) != 1)
        break;
      if (word[159:156] != OP_SUB)
        continue;
      pixels[count][0] = word[95:64];
      pixels[count][1] = word[127:96];
      pixels[count][2] = word[127:96];
      pixels[count][3] = $urandom();
      ddx[count] = word[31:0];
      ddy[count] = word[31:0];
      count++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int vector = 0; vector < count; vector++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        in_pixel = 2'(pixel);
        in_value = pixels[vector][pixel];
        in_valid = 1'b1;
        advance = $urandom_range(0, 99) >= stall_percent;
        @(negedge clk);
        while (!advance) begin
          advance = $urandom_range(0, 99) >= stall_percent;
          @(negedge clk);
        end
        if ($urandom_range(0, 99) < 10) begin
          in_valid = 1'b0;
          @(negedge clk);
        end
      end
    end
    in_valid = 1'b0;
    advance = 1'b1;
    repeat (20) @(negedge clk);

    $display("derivative: %0d vectors, %0d checked, %0d errors", count, checked, errors);
    if (errors == 0 && checked == count && count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
