// Beat assembly, two finished beats for the port arbiter, and retirement of the quad's pixels.
module qai_out_stage #(
  parameter int ENTRY_W = 5,
  parameter int QUAD_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               advance,

  // QUAD RECORDS FROM THE SEQUENCER
  input  logic               quad_push,
  input  logic [63:0]        quad_descriptor,
  input  logic [ENTRY_W-1:0] quad_entry,
  output logic               quad_space,

  // PIXEL VALUES
  input  logic               in_valid,
  input  logic [1:0]         in_pixel,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [31:0]        in_value,
  input  logic [31:0]        in_difference,

  // PORT ARBITER
  output logic               beat_valid,
  output logic [191:0]       beat_data,
  output logic               beat_last,
  input  logic               beat_take,

  // RETIREMENT
  output logic               retire_valid,
  output logic [3:0]         retire_slot,
  output logic               release_valid,
  output logic [ENTRY_W-1:0] release_entry
);

  import qai_pkg::*;

  localparam int QUAD_PTR_W = $clog2(QUAD_DEPTH);

  logic in_reset;

  assign in_reset = ~rst_n;

  // QUAD RECORD FIFO
  logic [63:0]          quad_descriptors [QUAD_DEPTH];
  logic [ENTRY_W-1:0]   quad_entries [QUAD_DEPTH];
  logic [QUAD_PTR_W-1:0] quad_write_q;
  logic [QUAD_PTR_W-1:0] quad_read_q;
  logic [QUAD_PTR_W:0]   quad_count_q;
  logic                 quad_pop;
  logic [63:0]          head_descriptor;
  logic [ENTRY_W-1:0]   head_entry;

  for (genvar index = 0; index < QUAD_DEPTH; index++) begin : g_quad
    logic               entry_clk;
    logic [63:0]        descriptor_q;
    logic [ENTRY_W-1:0] entry_q;

    qai_clock_gate u_gate (
      .clk      (clk),
      .enable   (quad_push & (quad_write_q == index)),
      .in_reset (in_reset),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      descriptor_q <= quad_descriptor;
      entry_q <= quad_entry;
    end

    assign quad_descriptors[index] = descriptor_q;
    assign quad_entries[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_write_q <= '0;
      quad_read_q <= '0;
      quad_count_q <= '0;
    end else begin
      if (quad_push)
        quad_write_q <= quad_write_q + 1'b1;
      if (quad_pop)
        quad_read_q <= quad_read_q + 1'b1;
      quad_count_q <= quad_count_q + (QUAD_PTR_W+1)'(quad_push) - (QUAD_PTR_W+1)'(quad_pop);
    end
  end

  assign quad_space = quad_count_q != (QUAD_PTR_W+1)'(QUAD_DEPTH);
  assign head_descriptor = quad_descriptors[quad_read_q];
  assign head_entry = quad_entries[quad_read_q];

  // BEAT ASSEMBLY
  logic          complete_q;
  logic          complete_first_q;
  logic          complete_last_q;
  logic [31:0]   field_q [6];
  logic          beat_push;
  logic          head_valid_q;
  logic          spare_valid_q;
  logic          assembly_clk;

  assign advance = ~(complete_q & head_valid_q & spare_valid_q);
  assign beat_push = complete_q & ~(head_valid_q & spare_valid_q);
  assign quad_pop = beat_push & complete_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= 1'b0;
    end else if (advance) begin
      complete_q <= in_valid & (in_pixel == 2'd3);
    end
  end

  qai_clock_gate u_assembly_gate (
    .clk      (clk),
    .enable   (in_valid & advance),
    .in_reset (in_reset),
    .scan_en  (scan_en),
    .gclk     (assembly_clk)
  );

  // Beat 0 puts w of pixel p in field p + 2. A later beat puts the value in field p, ddx in
  // field 4 with pixel 1 and ddy in field 5 with pixel 2.
  always_ff @(posedge assembly_clk) begin
    if (in_pixel == 2'd3) begin
      complete_first_q <= in_first;
      complete_last_q <= in_last;
    end
    if (in_first) begin
      field_q[3'(in_pixel) + 3'd2] <= in_value;
    end else begin
      field_q[3'(in_pixel)] <= in_value;
      if (in_pixel == 2'd1)
        field_q[4] <= in_difference;
      if (in_pixel == 2'd2)
        field_q[5] <= in_difference;
    end
  end

  // FINISHED BEATS
  logic [191:0]       new_data;
  logic               new_last;
  logic [19:0]        new_retire;
  logic [ENTRY_W-1:0] new_entry;
  logic [19:0]        head_retire_q;
  logic [ENTRY_W-1:0] head_entry_q;
  logic [191:0]       spare_data_q;
  logic               spare_last_q;
  logic [19:0]        spare_retire_q;
  logic [ENTRY_W-1:0] spare_entry_q;
  logic               take;
  logic               head_load;
  logic               spare_load;
  logic               head_clk;
  logic               spare_clk;

  assign new_data[191:64] = {field_q[5], field_q[4], field_q[3], field_q[2]};
  assign new_data[63:0] = complete_first_q ? head_descriptor : {field_q[1], field_q[0]};
  assign new_last = complete_last_q;
  assign new_retire = {head_descriptor[QSLOT_LO +: 16], head_descriptor[QCOV_LO +: 4]};
  assign new_entry = head_entry;

  assign take = beat_take & head_valid_q;
  assign head_load = (beat_push & (~head_valid_q | (take & ~spare_valid_q))) | (take & spare_valid_q);
  assign spare_load = beat_push & head_valid_q & ~take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= beat_push | spare_valid_q | (head_valid_q & ~take);
      spare_valid_q <= (spare_valid_q & ~take) | spare_load;
    end
  end

  qai_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .in_reset (in_reset),
    .scan_en  (scan_en),
    .gclk     (head_clk)
  );

  qai_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .in_reset (in_reset),
    .scan_en  (scan_en),
    .gclk     (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid_q) begin
      beat_data <= spare_data_q;
      beat_last <= spare_last_q;
      head_retire_q <= spare_retire_q;
      head_entry_q <= spare_entry_q;
    end else begin
      beat_data <= new_data;
      beat_last <= new_last;
      head_retire_q <= new_retire;
      head_entry_q <= new_entry;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= new_data;
    spare_last_q <= new_last;
    spare_retire_q <= new_retire;
    spare_entry_q <= new_entry;
  end

  assign beat_valid = head_valid_q;

  // ENTRY RELEASE
  // The taken quad is registered first and enters the retirement FIFO a cycle later, which
  // keeps the late beat_take away from the FIFO's write enables.
  logic        retire_push;
  logic [19:0] release_retire_q;

  assign retire_push = release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= take & beat_last;
  end

  always_ff @(posedge clk) begin
    if (take & beat_last) begin
      release_entry <= head_entry_q;
      release_retire_q <= head_retire_q;
    end
  end

  // RETIREMENT FIFO
  // Three quads can arrive in consecutive cycles after a stall, but beats are made at most one
  // in four cycles while one pixel leaves a cycle, so the backlog stays within four entries.
  logic [3:0]  retire_coverage_q [4];
  logic [15:0] retire_slots_q [4];
  logic [1:0]  retire_write_q;
  logic [1:0]  retire_read_q;
  logic [2:0]  retire_count_q;
  logic [3:0]  head_coverage;
  logic [15:0] head_slots;
  logic [3:0]  lowest;
  logic [3:0]  next_slot;
  logic        retire_pop;

  assign head_coverage = retire_coverage_q[retire_read_q];
  assign head_slots = retire_slots_q[retire_read_q];
  assign lowest = head_coverage & (~head_coverage + 4'd1);
  assign retire_pop = (retire_count_q != 3'd0) & ((head_coverage & ~lowest) == 4'd0);

  always_comb begin
    next_slot = head_slots[3:0];
    for (int p = 3; p >= 0; p--) begin
      if (head_coverage[p])
        next_slot = head_slots[4*p +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_write_q <= 2'd0;
      retire_read_q <= 2'd0;
      retire_count_q <= 3'd0;
      retire_valid <= 1'b0;
    end else begin
      if (retire_push)
        retire_write_q <= retire_write_q + 2'd1;
      if (retire_pop)
        retire_read_q <= retire_read_q + 2'd1;
      retire_count_q <= retire_count_q + 3'(retire_push) - 3'(retire_pop);
      retire_valid <= (retire_count_q != 3'd0) & (head_coverage != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (retire_count_q != 3'd0)
      retire_slot <= next_slot;
  end

  for (genvar index = 0; index < 4; index++) begin : g_retire
    always_ff @(posedge clk) begin
      if (retire_push & (retire_write_q == index)) begin
        retire_coverage_q[index] <= release_retire_q[3:0];
        retire_slots_q[index] <= release_retire_q[19:4];
      end else if ((retire_count_q != 3'd0) & (retire_read_q == index)) begin
        retire_coverage_q[index] <= head_coverage & ~lowest;
      end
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
      assert (!(retire_push & (retire_count_q == 3'd4)))
        else $error("retirement FIFO overflow");
      assert (!(beat_take & !head_valid_q))
        else $error("beat taken while none is present");
      assert (!(quad_pop & (quad_count_q == '0)))
        else $error("quad record FIFO underflow");
    end
  end

endmodule
