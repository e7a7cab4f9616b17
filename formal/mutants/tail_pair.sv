// Derivative unit and output stage of the slice, original and mutated, on the same inputs.
module formal_clock (output logic clk);
endmodule

// PIXEL STREAM MONITOR
// Tracks the pixel that the stream must take next and the pass and last bits of the group.
module pixel_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic [7:0] token,
  output logic [1:0] expected,
  output logic [3:0] group,
  output logic       zero_seen
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 2'd0;
      zero_seen <= 1'b0;
    end else if (take) begin
      expected <= token[1:0] + 2'd1;
      if (token[1:0] == 2'd0) begin
        group <= token[5:2];
        zero_seen <= 1'b1;
      end
    end
  end

endmodule

module tail_pair (
  input logic        reset_next,
  input logic        valid_next,
  input logic [7:0]  token_next,
  input logic [31:0] value_next,
  input logic        push_next,
  input logic [63:0] descriptor_next,
  input logic [4:0]  entry_next,
  input logic        take_next,
  input logic [7:0]  mutant_token_next,
  input logic [31:0] mutant_value_next
);

  logic clk;

  formal_clock u_clock (.clk);

  // INPUTS
  logic        rst_n = 1'b0;
  logic        final_valid;
  logic [7:0]  final_token;
  logic [31:0] final_value;
  logic        quad_push;
  logic [63:0] quad_descriptor;
  logic [4:0]  quad_entry;
  logic        beat_take;

  // With RELAXED_PIXELS both copies are the original, and the mutated copy's pixel data are the
  // same as the original's only while final_valid is high.
  logic [7:0]  mutant_final_token;
  logic [31:0] mutant_final_value;

`ifdef RELAXED_PIXELS
  always_ff @(posedge clk) begin
    mutant_final_token <= valid_next ? token_next : mutant_token_next;
    mutant_final_value <= valid_next ? value_next : mutant_value_next;
  end
`else
  assign mutant_final_token = final_token;
  assign mutant_final_value = final_value;
`endif

  always_ff @(posedge clk) begin
    rst_n <= !reset_next;
    final_valid <= valid_next;
    final_token <= token_next;
    final_value <= value_next;
    quad_push <= push_next;
    quad_descriptor <= descriptor_next;
    quad_entry <= entry_next;
    beat_take <= take_next;
  end

  // The start state is the one after the first reset edge.
  logic checking = 1'b0;
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    checked <= checking;
    if (!rst_n)
      checking <= 1'b1;
  end

  // COPIES
  logic        original_advance, mutant_advance;
  logic        original_space, mutant_space;
  logic        original_deriv_valid, mutant_deriv_valid;
  logic [7:0]  original_deriv_token, mutant_deriv_token;
  logic [31:0] original_deriv_value, mutant_deriv_value;
  logic [31:0] original_deriv_difference, mutant_deriv_difference;
  logic        original_beat_valid, mutant_beat_valid;
  logic [191:0] original_beat_data, mutant_beat_data;
  logic        original_beat_last, mutant_beat_last;
  logic        original_retire_valid, mutant_retire_valid;
  logic [3:0]  original_retire_slot, mutant_retire_slot;
  logic        original_release_valid, mutant_release_valid;
  logic [4:0]  original_release_entry, mutant_release_entry;

  qai_deriv u_original_deriv (
    .clk, .rst_n, .advance (original_advance), .scan_en (1'b0), .in_valid (final_valid), .in_side (final_token),
    .in_pixel (final_token[1:0]), .in_value (final_value), .out_valid (original_deriv_valid),
    .out_side (original_deriv_token), .out_value (original_deriv_value),
    .out_difference (original_deriv_difference)
  );

  qai_out_stage u_original_out (
    .clk, .rst_n, .scan_en (1'b0), .advance (original_advance), .quad_push, .quad_descriptor, .quad_entry,
    .quad_space (original_space), .in_valid (original_deriv_valid), .in_pixel (original_deriv_token[1:0]),
    .in_first (original_deriv_token[4:2] == 3'd0), .in_last (original_deriv_token[5]),
    .in_value (original_deriv_value), .in_difference (original_deriv_difference),
    .beat_valid (original_beat_valid), .beat_data (original_beat_data), .beat_last (original_beat_last),
    .beat_take, .retire_valid (original_retire_valid), .retire_slot (original_retire_slot),
    .release_valid (original_release_valid), .release_entry (original_release_entry)
  );

`ifdef RELAXED_PIXELS
  qai_deriv u_mutant_deriv (
`else
  qai_deriv_mutant u_mutant_deriv (
`endif
    .clk, .rst_n, .advance (mutant_advance), .scan_en (1'b0), .in_valid (final_valid),
    .in_side (mutant_final_token), .in_pixel (mutant_final_token[1:0]), .in_value (mutant_final_value),
    .out_valid (mutant_deriv_valid),
    .out_side (mutant_deriv_token), .out_value (mutant_deriv_value),
    .out_difference (mutant_deriv_difference)
  );

  qai_out_stage u_mutant_out (
    .clk, .rst_n, .scan_en (1'b0), .advance (mutant_advance), .quad_push, .quad_descriptor, .quad_entry,
    .quad_space (mutant_space), .in_valid (mutant_deriv_valid), .in_pixel (mutant_deriv_token[1:0]),
    .in_first (mutant_deriv_token[4:2] == 3'd0), .in_last (mutant_deriv_token[5]),
    .in_value (mutant_deriv_value), .in_difference (mutant_deriv_difference),
    .beat_valid (mutant_beat_valid), .beat_data (mutant_beat_data), .beat_last (mutant_beat_last),
    .beat_take, .retire_valid (mutant_retire_valid), .retire_slot (mutant_retire_slot),
    .release_valid (mutant_release_valid), .release_entry (mutant_release_entry)
  );

  // PIXEL ORDER
  // In the slice, the pixels that the derivative unit takes and passes on come in groups 0 to
  // 3 from each reset, with one pass and one last bit for the group.
  logic [1:0] input_expected, output_expected;
  logic [3:0] input_group, output_group;
  logic       input_zero_seen, output_zero_seen;
  logic       input_take, output_take;

  assign input_take = rst_n && final_valid && original_advance;
  assign output_take = rst_n && original_deriv_valid && original_advance;

  pixel_monitor u_input_order (
    .clk, .rst_n, .take (input_take), .token (final_token), .expected (input_expected), .group (input_group),
    .zero_seen (input_zero_seen)
  );

  pixel_monitor u_output_order (
    .clk, .rst_n, .take (output_take), .token (original_deriv_token), .expected (output_expected),
    .group (output_group), .zero_seen (output_zero_seen)
  );

`ifndef ANY_ORDER
  always_comb begin
    if (checking && input_take)
      assume (final_token[1:0] == input_expected && (input_expected == 2'd0 || final_token[5:2] == input_group));
    if (checking && output_take)
      assume (original_deriv_token[1:0] == output_expected &&
              (output_expected == 2'd0 || original_deriv_token[5:2] == output_group));
  end
`endif

  // START STATE
  // The quad record and retirement registers load only from inputs that both copies share, so
  // they start equal. The pixel data registers start independent.
  always_comb begin
    if (checking && !checked) begin
      for (int index = 0; index < 8; index++)
        assume ({u_original_out.quad_descriptors[index], u_original_out.quad_entries[index]} ==
                {u_mutant_out.quad_descriptors[index], u_mutant_out.quad_entries[index]});
      for (int index = 0; index < 4; index++)
        assume ({u_original_out.retire_coverage_q[index], u_original_out.retire_slots_q[index]} ==
                {u_mutant_out.retire_coverage_q[index], u_mutant_out.retire_slots_q[index]});
      assume ({u_original_out.head_retire_q, u_original_out.head_entry_q, u_original_out.spare_retire_q,
               u_original_out.spare_entry_q, u_original_out.release_retire_q, u_original_out.release_entry,
               u_original_out.retire_slot} ==
              {u_mutant_out.head_retire_q, u_mutant_out.head_entry_q, u_mutant_out.spare_retire_q,
               u_mutant_out.spare_entry_q, u_mutant_out.release_retire_q, u_mutant_out.release_entry,
               u_mutant_out.retire_slot});
    end
  end

  // SLICE PORTS
  logic ports_equal;

  always_comb begin
    ports_equal = {original_advance, original_space, original_beat_valid, original_retire_valid,
                   original_release_valid} ==
                  {mutant_advance, mutant_space, mutant_beat_valid, mutant_retire_valid, mutant_release_valid};
    if (original_retire_valid)
      ports_equal &= original_retire_slot == mutant_retire_slot;
    if (original_release_valid)
      ports_equal &= original_release_entry == mutant_release_entry;
`ifdef UNQUALIFIED
    ports_equal &= {original_beat_data, original_beat_last} == {mutant_beat_data, mutant_beat_last};
`else
    if (original_beat_valid)
      ports_equal &= {original_beat_data, original_beat_last} == {mutant_beat_data, mutant_beat_last};
`endif
  end

`ifdef INVARIANTS
  // INVARIANTS
  // Proved along with the ports, they make the proof inductive stage by stage.
  logic invariants_hold;
  logic [5:0] original_fields_equal;
  logic [5:0] complete_fields;
  logic [5:0] open_fields;

  always_comb begin
    for (int index = 0; index < 6; index++)
      original_fields_equal[index] = u_original_out.field_q[index] == u_mutant_out.field_q[index];
    complete_fields = u_original_out.complete_first_q ? 6'b111100 : 6'b111111;
    open_fields = 6'b000000;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (pixel < output_expected) begin
        if (output_group[2:0] == 3'd0) begin
          open_fields[pixel + 2] = 1'b1;
        end else begin
          open_fields[pixel] = 1'b1;
          if (pixel == 1)
            open_fields[4] = 1'b1;
          if (pixel == 2)
            open_fields[5] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    invariants_hold = 1'b1;
    // derivative unit
    invariants_hold &= (u_original_deriv.valid == u_mutant_deriv.valid);
    invariants_hold &= (input_expected == 2'd0 || input_zero_seen);
    if (input_zero_seen)
      invariants_hold &= (u_original_deriv.base_q == u_mutant_deriv.base_q);
    if (u_original_deriv.valid[1])
      invariants_hold &= ({u_original_deriv.side_1, u_original_deriv.value_1} == {u_mutant_deriv.side_1, u_mutant_deriv.value_1});
    if (u_original_deriv.valid[1] && u_original_deriv.side_1[1:0] != 2'd0)
      invariants_hold &= ({u_original_deriv.sign_1, u_original_deriv.exp_1, u_original_deriv.big_sig_1,
               u_original_deriv.small_sig_1, u_original_deriv.distance_1, u_original_deriv.subtract_1,
               u_original_deriv.kind_1, u_original_deriv.fixed_1} ==
              {u_mutant_deriv.sign_1, u_mutant_deriv.exp_1, u_mutant_deriv.big_sig_1,
               u_mutant_deriv.small_sig_1, u_mutant_deriv.distance_1, u_mutant_deriv.subtract_1,
               u_mutant_deriv.kind_1, u_mutant_deriv.fixed_1});
    if (u_original_deriv.valid[2])
      invariants_hold &= ({u_original_deriv.side_2, u_original_deriv.value_2} == {u_mutant_deriv.side_2, u_mutant_deriv.value_2});
    if (u_original_deriv.valid[2] && u_original_deriv.side_2[1:0] != 2'd0)
      invariants_hold &= ({u_original_deriv.sign_2, u_original_deriv.exp_2, u_original_deriv.big_sig_2,
               u_original_deriv.small_2, u_original_deriv.subtract_2, u_original_deriv.kind_2,
               u_original_deriv.fixed_2} ==
              {u_mutant_deriv.sign_2, u_mutant_deriv.exp_2, u_mutant_deriv.big_sig_2,
               u_mutant_deriv.small_2, u_mutant_deriv.subtract_2, u_mutant_deriv.kind_2,
               u_mutant_deriv.fixed_2});
    if (u_original_deriv.valid[3])
      invariants_hold &= ({u_original_deriv.side_3, u_original_deriv.value_3} == {u_mutant_deriv.side_3, u_mutant_deriv.value_3});
    if (u_original_deriv.valid[3] && u_original_deriv.side_3[1:0] != 2'd0)
      invariants_hold &= ({u_original_deriv.sign_3, u_original_deriv.exp_3, u_original_deriv.total_3,
               u_original_deriv.kind_3, u_original_deriv.fixed_3} ==
              {u_mutant_deriv.sign_3, u_mutant_deriv.exp_3, u_mutant_deriv.total_3,
               u_mutant_deriv.kind_3, u_mutant_deriv.fixed_3});
    if (u_original_deriv.valid[4])
      invariants_hold &= ({u_original_deriv.side_4, u_original_deriv.value_4} == {u_mutant_deriv.side_4, u_mutant_deriv.value_4});
    if (u_original_deriv.valid[4] && u_original_deriv.side_4[1:0] != 2'd0)
      invariants_hold &= ({u_original_deriv.sign_4, u_original_deriv.sig_4, u_original_deriv.guard_4,
               u_original_deriv.sticky_4, u_original_deriv.exp_4, u_original_deriv.cancel_4,
               u_original_deriv.kind_4, u_original_deriv.fixed_4} ==
              {u_mutant_deriv.sign_4, u_mutant_deriv.sig_4, u_mutant_deriv.guard_4,
               u_mutant_deriv.sticky_4, u_mutant_deriv.exp_4, u_mutant_deriv.cancel_4,
               u_mutant_deriv.kind_4, u_mutant_deriv.fixed_4});
    if (original_deriv_valid)
      invariants_hold &= ({original_deriv_token, original_deriv_value} == {mutant_deriv_token, mutant_deriv_value});
    if (original_deriv_valid && original_deriv_token[1:0] != 2'd0)
      invariants_hold &= (original_deriv_difference == mutant_deriv_difference);

    // output stage
    invariants_hold &= ({u_original_out.complete_q, u_original_out.head_valid_q, u_original_out.spare_valid_q,
             u_original_out.quad_write_q, u_original_out.quad_read_q, u_original_out.quad_count_q,
             u_original_out.retire_write_q, u_original_out.retire_read_q, u_original_out.retire_count_q} ==
            {u_mutant_out.complete_q, u_mutant_out.head_valid_q, u_mutant_out.spare_valid_q,
             u_mutant_out.quad_write_q, u_mutant_out.quad_read_q, u_mutant_out.quad_count_q,
             u_mutant_out.retire_write_q, u_mutant_out.retire_read_q, u_mutant_out.retire_count_q});
    for (int index = 0; index < 8; index++)
      invariants_hold &= ({u_original_out.quad_descriptors[index], u_original_out.quad_entries[index]} ==
              {u_mutant_out.quad_descriptors[index], u_mutant_out.quad_entries[index]});
    for (int index = 0; index < 4; index++)
      invariants_hold &= ({u_original_out.retire_coverage_q[index], u_original_out.retire_slots_q[index]} ==
              {u_mutant_out.retire_coverage_q[index], u_mutant_out.retire_slots_q[index]});
    invariants_hold &= ({u_original_out.head_retire_q, u_original_out.head_entry_q, u_original_out.spare_retire_q,
             u_original_out.spare_entry_q, u_original_out.release_retire_q, u_original_out.release_entry,
             u_original_out.retire_slot} ==
            {u_mutant_out.head_retire_q, u_mutant_out.head_entry_q, u_mutant_out.spare_retire_q,
             u_mutant_out.spare_entry_q, u_mutant_out.release_retire_q, u_mutant_out.release_entry,
             u_mutant_out.retire_slot});
    if (u_original_out.complete_q)
      invariants_hold &= (output_expected == 2'd0);
    if (u_original_out.complete_q) begin
      invariants_hold &= ({u_original_out.complete_first_q, u_original_out.complete_last_q} ==
              {u_mutant_out.complete_first_q, u_mutant_out.complete_last_q});
      invariants_hold &= ((original_fields_equal & complete_fields) == complete_fields);
    end else begin
      invariants_hold &= ((original_fields_equal & open_fields) == open_fields);
    end
    if (u_original_out.head_valid_q)
      invariants_hold &= ({u_original_out.beat_data, u_original_out.beat_last} == {u_mutant_out.beat_data, u_mutant_out.beat_last});
    if (u_original_out.spare_valid_q)
      invariants_hold &= ({u_original_out.spare_data_q, u_original_out.spare_last_q} ==
              {u_mutant_out.spare_data_q, u_mutant_out.spare_last_q});
  end
`else
  logic invariants_hold;

  assign invariants_hold = 1'b1;
`endif

  // One property, so that the prover strengthens all of it at once.
  always_comb begin
    if (checking)
      assert (ports_equal && invariants_hold);
  end

endmodule
