// Pixel centre as a normalized odd integer over two, formed while the plane store is read.
module qai_pixel_pos (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [13:0] pixel_x,
  input  logic [13:0] pixel_y,
  output logic [14:0] norm_x,
  output logic [3:0]  length_x,
  output logic [14:0] norm_y,
  output logic [3:0]  length_y
);

  logic [2:1] valid;
  logic [2:1] stage_clk;

  qai_pipe_ctrl #(
    .STAGES (2)
  ) u_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .valid     (valid),
    .stage_clk (stage_clk)
  );

  // NORMALIZE
  function automatic logic [18:0] normalize(logic [14:0] value);
    logic [3:0] length;
    length = 4'd1;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (value[bit_index])
        length = 4'(bit_index + 1);
    return {length, value << (4'd15 - length)};
  endfunction

  logic [18:0] centre_x_1;
  logic [18:0] centre_y_1;

  always_ff @(posedge stage_clk[1]) begin
    centre_x_1 <= normalize({pixel_x, 1'b1});
    centre_y_1 <= normalize({pixel_y, 1'b1});
  end

  // ALIGN WITH THE PLANE READ
  always_ff @(posedge stage_clk[2]) begin
    {length_x, norm_x} <= centre_x_1;
    {length_y, norm_y} <= centre_y_1;
  end

endmodule
