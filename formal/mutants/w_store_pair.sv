// Reciprocal, its aligned delay and the w store of the slice, with an original and a mutated w store.
module formal_clock (output logic clk);
endmodule

module w_store_pair (
  input logic        reset_next,
  input logic        advance_next,
  input logic        valid_next,
  input logic [7:0]  token_next,
  input logic [31:0] value_next
);

  logic clk;

  formal_clock u_clock (.clk);

  // INPUTS
  logic        rst_n = 1'b0;
  logic        advance;
  logic        eval_valid;
  logic [7:0]  eval_token;
  logic [31:0] eval_value;

  always_ff @(posedge clk) begin
    rst_n <= !reset_next;
    advance <= advance_next;
    eval_valid <= valid_next;
    eval_token <= token_next;
    eval_value <= value_next;
  end

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  // PASS ORDER
  // In the slice the plane evaluation passes on pixels 0 to 3 of one pass at a time, and the
  // first group after a reset belongs to pass 0.
  logic       take;
  logic [1:0] expected;
  logic [2:0] group_pass;

  assign take = rst_n && eval_valid && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 2'd0;
      group_pass <= 3'd0;
    end else if (take) begin
      expected <= eval_token[1:0] + 2'd1;
      if (eval_token[1:0] == 2'd0)
        group_pass <= eval_token[4:2];
    end
  end

  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= 1'b0;
    else if (take)
      started <= 1'b1;
  end

`ifndef ANY_ORDER
  always_comb begin
    if (checking && take) begin
      assume (eval_token[1:0] == expected);
      if (expected != 2'd0)
        assume (eval_token[4:2] == group_pass);
      if (!started)
        assume (eval_token[4:2] == 3'd0);
    end
  end
`endif

  // SHARED PATH
  // As in the slice: the reciprocal of the pass 0 pixels and the token delay beside it.
  logic        eval_first;
  logic        recip_valid;
  logic [31:0] recip_value;
  logic        next_valid;
  logic [7:0]  next_token;
  logic [31:0] next_value;
  logic        aligned_valid;
  logic [7:0]  aligned_token;
  logic [31:0] aligned_value;
  logic        aligned_first;

  assign eval_first = eval_token[4:2] == 3'd0;

  qai_recip u_recip (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid (eval_valid & eval_first), .in_value (eval_value),
    .out_valid (recip_valid), .out_value (recip_value)
  );

  qai_delay_line #(.WIDTH (40), .DEPTH (4)) u_recip_delay (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid (eval_valid), .in_data ({eval_token, eval_value}),
    .out_valid (next_valid), .out_data ({next_token, next_value})
  );

  qai_delay_line #(.WIDTH (40), .DEPTH (1)) u_recip_align (
    .clk, .rst_n, .advance, .scan_en (1'b0), .in_valid (next_valid), .in_data ({next_token, next_value}),
    .out_valid (aligned_valid), .out_data ({aligned_token, aligned_value})
  );

  assign aligned_first = aligned_token[4:2] == 3'd0;

  // W STORES
  logic [31:0] original_w;
  logic [31:0] mutant_w;

  qai_w_store u_original (
    .clk, .rst_n, .scan_en (1'b0), .write_en (aligned_valid & aligned_first & advance),
    .write_pixel (aligned_token[1:0]), .write_data (recip_value), .read_en (next_valid & advance),
    .read_pixel (next_token[1:0]), .read_data (original_w)
  );

`ifdef ORDER
  qai_w_store u_mutant (
`else
  qai_w_store_mutant u_mutant (
`endif
    .clk, .rst_n, .scan_en (1'b0), .write_en (aligned_valid & aligned_first & advance),
    .write_pixel (aligned_token[1:0]), .write_data (recip_value), .read_en (next_valid & advance),
    .read_pixel (next_token[1:0]), .read_data (mutant_w)
  );

  // ENTRY 3 READS
  // A later pass reads entry 3 only after pass 0 of its quad has written it, and no pass 0
  // pixel has reached the reciprocal's output since then. This holds for the shared path alone.
  logic recip_load;
  logic write_3;
  logic read_3;
  logic written_3;
  logic recip_changed;
  logic order_holds;

  assign recip_load = rst_n && u_recip.valid[4] && advance;
  assign write_3 = rst_n && aligned_valid && aligned_first && advance && aligned_token[1:0] == 2'd3;
  assign read_3 = rst_n && next_valid && advance && next_token[1:0] == 2'd3 && next_token[4:2] != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_3 <= 1'b0;
      recip_changed <= 1'b0;
    end else begin
      if (write_3)
        written_3 <= 1'b1;
      if (recip_load)
        recip_changed <= 1'b1;
      else if (write_3)
        recip_changed <= 1'b0;
    end
  end

  assign order_holds = !read_3 || (written_3 && !recip_changed);

  // Every entry that a later pass reads has been written by pass 0 since the last reset.
  logic [3:0] written;
  logic       read_later;
  logic       entries_written;

  assign read_later = rst_n && next_valid && advance && next_token[4:2] != 3'd0;
  assign entries_written = !read_later || written[next_token[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n)
      written <= 4'd0;
    else if (aligned_valid && aligned_first && advance)
      written[aligned_token[1:0]] <= 1'b1;
  end

  // INTERFACE
  // The perspective multiply takes w with a valid pixel of a later pass, and discards the
  // product for a pass 0 pixel.
  logic w_equal;

  always_comb begin
`ifdef UNQUALIFIED
    w_equal = !aligned_valid || original_w == mutant_w;
`else
    w_equal = !aligned_valid || aligned_first || original_w == mutant_w;
`endif
  end

  // INVARIANTS
  logic invariants_hold;

  always_comb begin
    invariants_hold = {u_original.g_entry[0].w_q, u_original.g_entry[1].w_q, u_original.g_entry[2].w_q} ==
                      {u_mutant.g_entry[0].w_q, u_mutant.g_entry[1].w_q, u_mutant.g_entry[2].w_q};
    if (written_3 && !recip_changed)
      invariants_hold &= u_original.g_entry[3].w_q == recip_value && u_mutant.g_entry[3].w_q == recip_value;
  end

`ifdef ORDER
  // PIPELINE ORDER
  // Positions 1 to 4 are the delay beside the reciprocal and position 5 the aligned stage. The
  // valid pixels in them follow the stream order, and every later pass pixel has the pass 0
  // pixel 3 of its quad ahead of it or already written.
  logic [5:1] position_valid;
  logic [1:0] position_pixel [5:1];
  logic [2:0] position_pass [5:1];
  logic       order_invariants;

  always_comb begin
    position_valid = {u_recip_align.valid[1], u_recip_delay.valid};
    position_pixel[1] = u_recip_delay.g_stage[1].data_q[33:32];
    position_pixel[2] = u_recip_delay.g_stage[2].data_q[33:32];
    position_pixel[3] = u_recip_delay.g_stage[3].data_q[33:32];
    position_pixel[4] = u_recip_delay.g_stage[4].data_q[33:32];
    position_pixel[5] = u_recip_align.g_stage[1].data_q[33:32];
    position_pass[1] = u_recip_delay.g_stage[1].data_q[36:34];
    position_pass[2] = u_recip_delay.g_stage[2].data_q[36:34];
    position_pass[3] = u_recip_delay.g_stage[3].data_q[36:34];
    position_pass[4] = u_recip_delay.g_stage[4].data_q[36:34];
    position_pass[5] = u_recip_align.g_stage[1].data_q[36:34];
  end

  always_comb begin
    logic found;
    logic [1:0] ahead_pixel;
    logic [2:0] ahead_pass;
    logic first_found;
    logic [1:0] first_pixel;

    order_invariants = 1'b1;

    // reciprocal valid bits
    for (int position = 1; position <= 5; position++)
      order_invariants &= u_recip.valid[position] == (position_valid[position] && position_pass[position] == 3'd0);

    // neighbours in stream order
    found = 1'b0;
    ahead_pixel = 2'd0;
    ahead_pass = 3'd0;
    for (int position = 5; position >= 1; position--) begin
      if (position_valid[position]) begin
        if (found)
          order_invariants &= position_pixel[position] == ahead_pixel + 2'd1 &&
                              (position_pixel[position] == 2'd0 || position_pass[position] == ahead_pass);
        found = 1'b1;
        ahead_pixel = position_pixel[position];
        ahead_pass = position_pass[position];
      end
    end

    // input monitor against the last pixel taken
    if (found)
      order_invariants &= started && expected == ahead_pixel + 2'd1 &&
                          (expected == 2'd0 || group_pass == ahead_pass);
    else if (started && (expected == 2'd0 || group_pass != 3'd0))
      order_invariants &= written_3 && !recip_changed;

    // writers of every entry, for each pixel in the pipeline
    for (int position = 5; position >= 1; position--) begin
      if (position_valid[position]) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          logic ahead;
          ahead = 1'b0;
          for (int other = 5; other >= 1; other--)
            if (other > position && position_valid[other] && position_pass[other] == 3'd0 &&
                position_pixel[other] == 2'(pixel))
              ahead = 1'b1;
          if (position_pass[position] != 3'd0 || pixel < position_pixel[position])
            order_invariants &= written[pixel] || ahead;
        end
      end
    end
    if (!started)
      order_invariants &= expected == 2'd0;
    if (!found && started) begin
      for (int pixel = 0; pixel < 4; pixel++)
        if (expected == 2'd0 || group_pass != 3'd0 || pixel < expected)
          order_invariants &= written[pixel];
    end

    // writer of entry 3 for every later pass pixel
    first_found = 1'b0;
    first_pixel = 2'd0;
    for (int position = 5; position >= 1; position--) begin
      if (position_valid[position] && position_pass[position] != 3'd0) begin
        if (first_found)
          order_invariants &= first_pixel == 2'd3;
        else
          order_invariants &= written_3 && !recip_changed;
      end
      if (position_valid[position] && position_pass[position] == 3'd0) begin
        first_found = 1'b1;
        first_pixel = position_pixel[position];
      end
    end
  end

  always_comb begin
    if (checking)
`ifdef ORDER_INVARIANTS
      assert (order_holds && entries_written && order_invariants);
`else
      assert (order_holds && entries_written);
`endif
  end
`else
  // The order of the shared path is proved on its own (task order) and assumed here.
  always_comb begin
    if (checking) begin
`ifndef ANY_ORDER
      assume (order_holds);
`endif
`ifdef INVARIANTS
      assert (w_equal && invariants_hold);
`else
      assert (w_equal);
`endif
    end
  end
`endif

endmodule
