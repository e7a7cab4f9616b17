// Walks an issued quad through passes 0 to n and pixels 0 to 3, one pixel a cycle.
module qai_sequencer #(
  parameter int ENTRY_W = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               scan_en,

  // MERGE WINDOW
  input  logic               issue_valid,
  output logic               issue_ready,
  input  logic               issue_row_valid,
  input  logic [ENTRY_W-1:0] issue_row_entry,
  input  logic [63:0]        issue_row,

  // QUAD RECORD TO THE OUTPUT STAGE
  input  logic               quad_space,
  output logic               quad_push,
  output logic [63:0]        quad_descriptor,
  output logic [ENTRY_W-1:0] quad_entry,

  // PIXEL TOKEN
  output logic               pixel_valid,
  output logic [2:0]         pixel_pass,
  output logic [1:0]         pixel_index,
  output logic               pixel_last,
  output logic [13:0]        pixel_x,
  output logic [13:0]        pixel_y,
  output logic [6:0]         plane_addr
);

  import qai_pkg::*;

  // PENDING QUAD
  logic               row_expected_q;
  logic               pending_valid_q;
  logic [63:0]        pending_row_q;
  logic [ENTRY_W-1:0] pending_entry_q;
  logic               issue_fire;
  logic               load_current;

  assign issue_ready = ~pending_valid_q & ~row_expected_q;
  assign issue_fire = issue_valid & issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_expected_q <= 1'b0;
      pending_valid_q <= 1'b0;
    end else begin
      row_expected_q <= issue_fire;
      if (issue_row_valid)
        pending_valid_q <= 1'b1;
      else if (load_current)
        pending_valid_q <= 1'b0;
    end
  end

  logic pending_clk;

  qai_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (issue_row_valid),
    .in_reset (~rst_n),
    .scan_en  (scan_en),
    .gclk     (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_row_q <= issue_row;
    pending_entry_q <= issue_row_entry;
  end

  // HELPER SLOT
  logic [3:0]  pending_coverage;
  logic [15:0] pending_slots;
  logic [3:0]  helper_slot;
  logic [15:0] used_slots;

  assign pending_coverage = pending_row_q[ROW_COV_LO +: 4];
  assign pending_slots = pending_row_q[ROW_SLOT_LO +: 16];

  always_comb begin
    helper_slot = pending_slots[3:0];
    for (int p = 3; p >= 0; p--) begin
      if (pending_coverage[p])
        helper_slot = pending_slots[4*p +: 4];
    end
    for (int p = 0; p < 4; p++)
      used_slots[4*p +: 4] = pending_coverage[p] ? pending_slots[4*p +: 4] : helper_slot;
  end

  // CURRENT QUAD
  logic               current_valid_q;
  logic [15:0]        current_slots_q;
  logic [12:0]        current_x_q;
  logic [12:0]        current_y_q;
  logic [2:0]         current_count_q;
  logic [2:0]         pass_q;
  logic [1:0]         pixel_q;
  logic               final_pixel;
  logic               emit;

  assign final_pixel = (pass_q == current_count_q) & (pixel_q == 2'd3);
  assign emit = current_valid_q & advance;
  assign load_current = pending_valid_q & quad_space & (~current_valid_q | (emit & final_pixel));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      pass_q <= 3'd0;
      pixel_q <= 2'd0;
    end else begin
      if (load_current) begin
        current_valid_q <= 1'b1;
        pass_q <= 3'd0;
        pixel_q <= 2'd0;
      end else if (emit) begin
        if (final_pixel)
          current_valid_q <= 1'b0;
        pixel_q <= pixel_q + 2'd1;
        if (pixel_q == 2'd3)
          pass_q <= pass_q + 3'd1;
      end
    end
  end

  logic current_clk;

  qai_clock_gate u_current_gate (
    .clk      (clk),
    .enable   (load_current),
    .in_reset (~rst_n),
    .scan_en  (scan_en),
    .gclk     (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_slots_q <= used_slots;
    current_x_q <= pending_row_q[ROW_X_LO +: 13];
    current_y_q <= pending_row_q[ROW_Y_LO +: 13];
    current_count_q <= pending_row_q[ROW_N_LO +: 3];
  end

  // QUAD RECORD
  assign quad_push = load_current;
  assign quad_entry = pending_entry_q;
  assign quad_descriptor = {pending_row_q[ROW_TAG_LO +: 15],
                            pending_row_q[ROW_N_LO +: 3],
                            used_slots,
                            pending_coverage,
                            pending_row_q[ROW_Y_LO +: 13],
                            pending_row_q[ROW_X_LO +: 13]};

  // TOKEN REGISTER
  logic [3:0] pixel_slot;

  assign pixel_slot = current_slots_q[4*pixel_q +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pixel_valid <= 1'b0;
    else if (advance)
      pixel_valid <= current_valid_q;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pixel_pass <= pass_q;
      pixel_index <= pixel_q;
      pixel_last <= pass_q == current_count_q;
      pixel_x <= {current_x_q, pixel_q[0]};
      pixel_y <= {current_y_q, pixel_q[1]};
      plane_addr <= {pixel_slot, pass_q};
    end
  end

endmodule
