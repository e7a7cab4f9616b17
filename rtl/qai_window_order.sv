// Allocation-order FIFO of waiting merge-window entries, with the oldest held in registers.
module qai_window_order #(
  parameter int MERGE_DEPTH = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           push,          // an entry is allocated
  input  logic [$clog2(MERGE_DEPTH)-1:0] push_entry,
  input  logic [MERGE_DEPTH-1:0]         push_onehot,
  input  logic                           pop,           // the oldest entry is issued

  output logic                           oldest_valid,
  output logic [$clog2(MERGE_DEPTH)-1:0] oldest_entry,
  output logic [MERGE_DEPTH-1:0]         oldest_onehot
);

  localparam int ENTRY_W = $clog2(MERGE_DEPTH);
  localparam int COUNT_W = $clog2(MERGE_DEPTH + 1);

  logic [ENTRY_W-1:0] order_q [MERGE_DEPTH];
  logic [ENTRY_W-1:0] read_ptr_q;
  logic [ENTRY_W-1:0] write_ptr_q;
  logic [ENTRY_W-1:0] next_ptr;
  logic [COUNT_W-1:0] count_q;
  logic               order_clk;
  logic [ENTRY_W-1:0] second_entry;
  logic [MERGE_DEPTH-1:0] second_onehot;
  logic               older_left;

  // STORAGE
  qai_clock_gate u_order_gate (
    .clk      (clk),
    .enable   (push),
    .in_reset (~rst_n),
    .scan_en  (scan_en),
    .gclk     (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (push)
      order_q[write_ptr_q] <= push_entry;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (pop)
        read_ptr_q <= next_ptr;
      if (push)
        write_ptr_q <= (write_ptr_q == ENTRY_W'(MERGE_DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // OLDEST NEXT CYCLE
  // The second-oldest entry is read from the FIFO ahead of time, so that the registered head
  // follows an issue without waiting for the hit check.
  assign next_ptr = (read_ptr_q == ENTRY_W'(MERGE_DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
  assign second_entry = order_q[next_ptr];

  always_comb begin
    for (int e = 0; e < MERGE_DEPTH; e++)
      second_onehot[e] = (second_entry == ENTRY_W'(e));
  end

  assign older_left = (count_q > COUNT_W'(1)) | ((count_q == COUNT_W'(1)) & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
      oldest_onehot <= '0;
    end else begin
      oldest_valid <= older_left | push;
      if (older_left) begin
        if (pop)
          oldest_onehot <= second_onehot;
      end else begin
        oldest_onehot <= push ? push_onehot : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      oldest_entry <= '0;
    else if (older_left && pop)
      oldest_entry <= second_entry;
    else if (!older_left && push)
      oldest_entry <= push_entry;
  end

  // CHECKS
  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q == {4{16'hA5C3}}) begin
      assert (!(pop && !oldest_valid));
      assert (!(push && count_q == COUNT_W'(MERGE_DEPTH) && !pop));
    end
  end

endmodule
