// Plane store: 128 plane records in two register files, written by the broadcast, read once a pixel.
module qai_plane_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         scan_en,

  // BROADCAST WRITE
  input  logic         plane_valid,
  input  logic [127:0] plane_data,

  // PIXEL READ
  input  logic         read_valid,
  input  logic [6:0]   read_addr,
  input  logic         data_valid,
  output logic [31:0]  plane_a,
  output logic [31:0]  plane_b,
  output logic [31:0]  plane_c,
  output logic [1:0]   plane_mode
);

  import qai_pkg::*;

  // INPUT REGISTERS
  logic         write_valid_q;
  logic [127:0] write_data_q;
  logic [6:0]   write_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= plane_valid;
  end

  // No enable here, so the port goes straight into flip-flops. The macros take the word only
  // when write_valid_q is set.
  always_ff @(posedge clk) begin
    write_data_q <= plane_data;
  end

  assign write_addr = {write_data_q[PSLOT_HI:PSLOT_LO], write_data_q[PINDEX_HI:PINDEX_LO]};

  // MACROS
  logic        read_en;
  logic [63:0] low_data;
  logic [63:0] high_data;

  assign read_en = read_valid & advance;

  qai_plane_ram u_ram_low (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (low_data),
    .write_en   (write_valid_q),
    .write_addr (write_addr),
    .write_data (write_data_q[63:0])
  );

  qai_plane_ram u_ram_high (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (high_data),
    .write_en   (write_valid_q),
    .write_addr (write_addr),
    .write_data (write_data_q[127:64])
  );

  // READ REGISTER
  logic in_reset;
  logic read_clk;

  assign in_reset = ~rst_n;

  qai_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (data_valid & advance),
    .in_reset (in_reset),
    .scan_en  (scan_en),
    .gclk     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    plane_a <= low_data[31:0];
    plane_b <= low_data[63:32];
    plane_c <= high_data[31:0];
    plane_mode <= high_data[PMODE_LO-64 +: 2];
  end

endmodule
