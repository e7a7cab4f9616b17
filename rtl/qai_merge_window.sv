// Merge window that folds disjoint quads at one position and issues its entries oldest first.
module qai_merge_window #(
  parameter int MERGE_DEPTH = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // QUEUE HEAD
  input  logic                           head_valid,
  input  logic [63:0]                    head_data,
  output logic                           head_pop,

  // ISSUE TO THE SEQUENCER
  output logic                           issue_valid,
  output logic [$clog2(MERGE_DEPTH)-1:0] issue_entry,
  input  logic                           issue_ready,
  output logic                           issue_row_valid,
  output logic [$clog2(MERGE_DEPTH)-1:0] issue_row_entry,
  output logic [63:0]                    issue_row,

  // RELEASE FROM THE OUTPUT STAGE
  input  logic                           release_valid,
  input  logic [$clog2(MERGE_DEPTH)-1:0] release_entry,

  // EVENTS
  output logic                           fold_event,
  output logic                           stall_event
);

  import qai_pkg::*;

  localparam int ENTRY_W = $clog2(MERGE_DEPTH);
  localparam int LEVELS = $clog2(MERGE_DEPTH);

  // HEAD FIELDS
  logic [12:0] head_x;
  logic [12:0] head_y;
  logic [3:0]  head_cov;
  logic [2:0]  head_n;
  logic [14:0] head_tag;
  logic [63:0] head_row;

  assign head_x = head_data[QX_HI:QX_LO];
  assign head_y = head_data[QY_HI:QY_LO];
  assign head_cov = head_data[QCOV_HI:QCOV_LO];
  assign head_n = head_data[QN_HI:QN_LO];
  assign head_tag = head_data[QTAG_HI:QTAG_LO];
  assign head_row = {head_cov, head_tag, head_n, head_y, head_x, head_data[QSLOT_LO+15:QSLOT_LO]};

  // ENTRY STATE
  logic [MERGE_DEPTH-1:0] waiting_q;
  logic [MERGE_DEPTH-1:0] in_flight_q;
  logic [MERGE_DEPTH-1:0] free;
  logic [MERGE_DEPTH-1:0][12:0] entry_x;
  logic [MERGE_DEPTH-1:0][12:0] entry_y;
  logic [MERGE_DEPTH-1:0][3:0] entry_cov;
  logic [MERGE_DEPTH-1:0][2:0] entry_n;
  logic [MERGE_DEPTH-1:0][14:0] entry_tag;

  assign free = ~(waiting_q | in_flight_q);

  // HIT CHECK
  logic [MERGE_DEPTH-1:0] at_position;
  logic [MERGE_DEPTH-1:0] overlap_vec;
  logic [MERGE_DEPTH-1:0] hit_vec;
  logic [MERGE_DEPTH-1:0] other_kind;
  logic                   overlap;
  logic                   hit;
  logic                   mismatch;
  logic                   hit_issued;

  always_comb begin
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      at_position[e] = (entry_x[e] == head_x) & (entry_y[e] == head_y);
      overlap_vec[e] = ~free[e] & at_position[e] & (|(entry_cov[e] & head_cov));
      hit_vec[e] = waiting_q[e] & at_position[e];
      other_kind[e] = (entry_tag[e] != head_tag) | (entry_n[e] != head_n);
    end
  end

  // Issue picks the oldest waiting entry, which may be the one the quad hits. The quad then
  // stalls a cycle, so the payload row is never read and written at one edge.
  logic                   issue_fire;
  logic [MERGE_DEPTH-1:0] oldest_onehot;

  assign issue_fire = issue_valid & issue_ready;

  assign overlap = |overlap_vec;
  assign hit = |hit_vec;
  assign mismatch = |(hit_vec & other_kind);
  assign hit_issued = issue_ready & (|(hit_vec & oldest_onehot));

  // FREE ENTRY PICK
  logic [MERGE_DEPTH-1:0] free_below [LEVELS+1];
  logic [MERGE_DEPTH-1:0] free_onehot;
  logic [ENTRY_W-1:0]     free_entry;
  logic                   free_any;

  assign free_below[0] = free;

  for (genvar k = 0; k < LEVELS; k++) begin : g_prefix
    assign free_below[k+1] = free_below[k] | (free_below[k] << (1 << k));
  end

  assign free_onehot = free & ~(free_below[LEVELS] << 1);
  assign free_any = |free;

  always_comb begin
    free_entry = '0;
    for (int e = 0; e < MERGE_DEPTH; e++)
      free_entry = free_entry | ({ENTRY_W{free_onehot[e]}} & ENTRY_W'(e));
  end

  // DECISION
  logic fold;
  logic allocate;

  assign fold = head_valid & ~overlap & hit & ~mismatch & ~hit_issued;
  assign allocate = head_valid & ~overlap & ~hit & free_any;
  assign head_pop = fold | allocate;

  // ENTRY UPDATE
  logic [MERGE_DEPTH-1:0] write_onehot;
  logic [MERGE_DEPTH-1:0] issue_onehot;
  logic [MERGE_DEPTH-1:0] release_onehot;
  logic [MERGE_DEPTH-1:0] allocate_onehot;

  assign allocate_onehot = free_onehot & {MERGE_DEPTH{allocate}};
  assign write_onehot = (hit_vec & {MERGE_DEPTH{fold}}) | allocate_onehot;
  assign issue_onehot = oldest_onehot & {MERGE_DEPTH{issue_ready}};

  always_comb begin
    for (int e = 0; e < MERGE_DEPTH; e++)
      release_onehot[e] = release_valid & (release_entry == ENTRY_W'(e));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      in_flight_q <= '0;
    end else begin
      waiting_q <= (waiting_q & ~issue_onehot) | allocate_onehot;
      in_flight_q <= (in_flight_q & ~release_onehot) | issue_onehot;
    end
  end

  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [12:0] x_q;
    logic [12:0] y_q;
    logic [2:0]  n_q;
    logic [14:0] tag_q;
    logic [3:0]  cov_q;

    qai_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_onehot[e]),
      .in_reset (~rst_n),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    // A fold rewrites the position, tag and count with equal values, so only coverage needs a mux.
    always_ff @(posedge entry_clk) begin
      x_q <= head_x;
      y_q <= head_y;
      n_q <= head_n;
      tag_q <= head_tag;
      cov_q <= (cov_q & {4{hit_vec[e]}}) | head_cov;
    end

    assign entry_x[e] = x_q;
    assign entry_y[e] = y_q;
    assign entry_n[e] = n_q;
    assign entry_tag[e] = tag_q;
    assign entry_cov[e] = cov_q;
  end

  // AGE ORDER
  qai_window_order #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (allocate),
    .push_entry    (free_entry),
    .push_onehot   (free_onehot),
    .pop           (issue_fire),
    .oldest_valid  (issue_valid),
    .oldest_entry  (issue_entry),
    .oldest_onehot (oldest_onehot)
  );

  // PAYLOAD ROW
  // Coverage is written as ones under a per-pixel mask. A fold sets only its own pixels, which
  // leaves the merged coverage in the row, and an allocation rewrites every pixel of a stale row.
  logic [ENTRY_W-1:0] hit_entry;
  logic [ENTRY_W-1:0] write_entry;
  logic [3:0]         pixel_mask;
  logic [63:0]        write_mask;

  always_comb begin
    hit_entry = '0;
    for (int e = 0; e < MERGE_DEPTH; e++)
      hit_entry = hit_entry | ({ENTRY_W{hit_vec[e]}} & ENTRY_W'(e));
  end

  assign write_entry = hit ? hit_entry : free_entry;
  assign pixel_mask = head_cov | {4{~hit}};

  always_comb begin
    write_mask = '1;
    for (int p = 0; p < 4; p++) begin
      write_mask[ROW_COV_LO+p] = pixel_mask[p];
      write_mask[ROW_SLOT_LO+4*p +: 4] = {4{pixel_mask[p]}};
    end
  end

  qai_payload_ram u_payload (
    .clk        (clk),
    .read_en    (issue_fire),
    .read_addr  (6'(issue_entry)),
    .read_data  (issue_row),
    .write_en   (head_pop),
    .write_addr (6'(write_entry)),
    .write_mask (write_mask),
    .write_data (head_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_row_valid <= 1'b0;
      issue_row_entry <= '0;
    end else begin
      issue_row_valid <= issue_fire;
      if (issue_fire)
        issue_row_entry <= issue_entry;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      fold_event <= fold;
      stall_event <= head_valid & (overlap | mismatch);
    end
  end

  // CHECKS
  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q == {4{16'hA5C3}}) begin
      assert (!(release_valid && !(|(in_flight_q & release_onehot))));
      assert (!(head_pop && issue_fire && write_entry == issue_entry));
      assert (!head_valid || (hit_vec & (hit_vec - 1'b1)) == '0);
      assert (!(head_valid && head_cov == 4'b0000));
    end
  end

endmodule
