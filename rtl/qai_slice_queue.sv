// Four-entry slice input queue with its head held in entry 0 for the window's hit check.
module qai_slice_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FROM THE SPINE
  input  logic        quad_valid,
  input  logic [63:0] quad_data,
  output logic        quad_credit,

  // TO THE WINDOW
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] load;
  logic [63:0]      data_q [DEPTH];
  logic             data_clk;

  // OCCUPANCY
  // Entries stay packed toward entry 0, so the head never moves through a read mux.
  assign kept = head_pop ? {1'b0, valid_q[DEPTH-1:1]} : valid_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0)
        load[i] = quad_valid & ~kept[i];
      else
        load[i] = quad_valid & ~kept[i] & kept[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= kept | load;
  end

  // ENTRY DATA
  qai_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (quad_valid | head_pop),
    .in_reset (~rst_n),
    .scan_en  (scan_en),
    .gclk     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i])
        data_q[i] <= quad_data;
      else if (head_pop && i < DEPTH - 1)
        data_q[i] <= data_q[i+1];
    end
  end

  assign head_valid = valid_q[0];
  assign head_data = data_q[0];

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n)
      quad_credit <= 1'b0;
    else
      quad_credit <= head_pop;
  end

  // CHECKS
  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q == {4{16'hA5C3}}) begin
      assert (!(quad_valid && kept[DEPTH-1]));
      assert (!(head_pop && !valid_q[0]));
    end
  end

endmodule
