// Holds w of the four pixels of the quad in the perspective multiply.
module qai_w_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [1:0]  write_pixel,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [1:0]  read_pixel,
  output logic [31:0] read_data
);

  // Pass 0 writes an entry as its pixel leaves the last stage of the reciprocal. A later pass
  // reads it one cycle earlier, as its pixel enters that stage, so the read of pass 1 comes three
  // cycles after the write, and pass 0 of the next quad writes only after pass n has read.
  logic [31:0] w_value [4];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_entry
    logic        entry_clk;
    logic [31:0] w_q;

    qai_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_en & (write_pixel == pixel)),
      .in_reset (~rst_n),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      w_q <= write_data;
    end

    assign w_value[pixel] = w_q;
  end

  // READ REGISTER
  logic read_clk;

  qai_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_en),
    .in_reset (~rst_n),
    .scan_en  (scan_en),
    .gclk     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= w_value[read_pixel];
  end

endmodule
