// Clock gate for a register group: open while enabled, while the domain is in reset, or in scan shift.
module qai_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic in_reset,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open during reset, so that gated registers take the synchronous reset.
  logic open_request;

  assign open_request = enable | in_reset;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
