// Merge-window payload store: one 64x64 register file, one read and one masked write port.
module qai_payload_ram (
  input  logic        clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
