// Plane evaluation against reference vectors, with random bubbles and stalls.
`timescale 1ns / 1ps
module qai_plane_eval_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] plane_a;
  logic [31:0] plane_b;
  logic [31:0] plane_c;
  logic [12:0] quad_x;
  logic [12:0] quad_y;
  logic [1:0]  pixel;
  logic        flat;
  logic [31:0] expected;

  always #0.625 clk = ~clk;

  // Operator codes of the vector file.
  localparam logic [3:0] OP_PLANE = 4'd0;
  localparam logic [3:0] OP_FLAT = 4'd4;

  // CENTRE AND OPERAND ALIGNMENT
  logic [14:0] norm_x;
  logic [3:0]  length_x;
  logic [14:0] norm_y;
  logic [3:0]  length_y;
  logic        operand_valid;
  logic [96:0] operand;
  logic [31:0] operand_expected;

  qai_pixel_pos u_pixel_pos (
    .clk      (clk),
    .rst_n    (rst_n),
    .advance  (advance),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .pixel_x  ({quad_x, pixel[0]}),
    .pixel_y  ({quad_y, pixel[1]}),
    .norm_x   (norm_x),
    .length_x (length_x),
    .norm_y   (norm_y),
    .length_y (length_y)
  );

  qai_delay_line #(
    .WIDTH (129),
    .DEPTH (2)
  ) u_operands (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   ({expected, flat, plane_a, plane_b, plane_c}),
    .out_valid (operand_valid),
    .out_data  ({operand_expected, operand})
  );

  logic        out_valid;
  logic [31:0] out_side;
  logic [31:0] out_value;

  qai_plane_eval #(
    .SIDE_W (32)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (1'b0),
    .in_valid  (operand_valid),
    .in_side   (operand_expected),
    .in_flat   (operand[96]),
    .plane_a   (operand[95:64]),
    .plane_b   (operand[63:32]),
    .plane_c   (operand[31:0]),
    .norm_x    (norm_x),
    .length_x  (length_x),
    .norm_y    (norm_y),
    .length_y  (length_y),
    .out_valid (out_valid),
    .out_side  (out_side),
    .out_value (out_value)
  );

  // CHECK
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && advance && out_valid) begin
      checked++;
      if (out_value !== out_side) begin
        errors++;
        if (errors < 10)
          $display("BENCH ERROR vector %0d got %h expected %h", checked, out_value, out_side);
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

    // Inputs change at the falling edge, and a vector is taken at a rising edge with advance high.
    count = 0;
    while (!$feof(file)) begin
      logic [159:0] word;
      if ($fscanf(file, "%h\n", word) != 1)
        break;
      if (word[159:156] != OP_PLANE && word[159:156] != OP_FLAT)
        continue;
      flat = word[159:156] == OP_FLAT;
      quad_x = flat ? 13'($urandom()) : word[155:143];
      quad_y = flat ? 13'($urandom()) : word[142:130];
      pixel = flat ? 2'($urandom()) : word[129:128];
      plane_a = flat ? $urandom() : word[127:96];
      plane_b = flat ? $urandom() : word[95:64];
      plane_c = word[63:32];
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

    $display("plane evaluation: %0d vectors, %0d checked, %0d errors", count, checked, errors);
    if (errors == 0 && checked == count && count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
