// Original and mutated sequencer on the same inputs.
module formal_clock (output logic clk);
endmodule

module sequencer_pair (
  input logic        reset_next,
  input logic        advance_next,
  input logic        issue_valid_next,
  input logic        row_valid_next,
  input logic [4:0]  row_entry_next,
  input logic [63:0] row_next,
  input logic        space_next
);

  logic clk;

  formal_clock u_clock (.clk);

  // INPUTS
  logic        rst_n = 1'b0;
  logic        advance;
  logic        issue_valid;
  logic        issue_row_valid;
  logic [4:0]  issue_row_entry;
  logic [63:0] issue_row;
  logic        quad_space;

  always_ff @(posedge clk) begin
    rst_n <= !reset_next;
    advance <= advance_next;
    issue_valid <= issue_valid_next;
    issue_row_valid <= row_valid_next;
    issue_row_entry <= row_entry_next;
    issue_row <= row_next;
    quad_space <= space_next;
  end

  // The start state is the one after the first reset edge.
  logic checking = 1'b0;
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    checked <= checking;
    if (!rst_n)
      checking <= 1'b1;
  end

  // UNITS
  logic        original_ready, mutant_ready;
  logic        original_push, mutant_push;
  logic [63:0] original_descriptor, mutant_descriptor;
  logic [4:0]  original_entry, mutant_entry;
  logic        original_valid, mutant_valid;
  logic [2:0]  original_pass, mutant_pass;
  logic [1:0]  original_index, mutant_index;
  logic        original_last, mutant_last;
  logic [13:0] original_x, mutant_x;
  logic [13:0] original_y, mutant_y;
  logic [6:0]  original_address, mutant_address;

  qai_sequencer u_original (
    .clk, .rst_n, .advance, .scan_en (1'b0), .issue_valid, .issue_ready (original_ready), .issue_row_valid,
    .issue_row_entry, .issue_row, .quad_space, .quad_push (original_push), .quad_descriptor (original_descriptor),
    .quad_entry (original_entry), .pixel_valid (original_valid), .pixel_pass (original_pass),
    .pixel_index (original_index), .pixel_last (original_last), .pixel_x (original_x), .pixel_y (original_y),
    .plane_addr (original_address)
  );

  qai_sequencer_mutant u_mutant (
    .clk, .rst_n, .advance, .scan_en (1'b0), .issue_valid, .issue_ready (mutant_ready), .issue_row_valid,
    .issue_row_entry, .issue_row, .quad_space, .quad_push (mutant_push), .quad_descriptor (mutant_descriptor),
    .quad_entry (mutant_entry), .pixel_valid (mutant_valid), .pixel_pass (mutant_pass),
    .pixel_index (mutant_index), .pixel_last (mutant_last), .pixel_x (mutant_x), .pixel_y (mutant_y),
    .plane_addr (mutant_address)
  );

  // START STATE
  // The pixel token register has no reset and loads only for a pixel, so it starts equal in
  // both copies. The pending and current quad registers start independent.
  always_comb begin
    if (checking && !checked)
      assume ({u_original.pixel_pass, u_original.pixel_index, u_original.pixel_last, u_original.pixel_x,
               u_original.pixel_y, u_original.plane_addr} ==
              {u_mutant.pixel_pass, u_mutant.pixel_index, u_mutant.pixel_last, u_mutant.pixel_x,
               u_mutant.pixel_y, u_mutant.plane_addr});
  end

  // INTERFACE
  // The pixel token is compared in every cycle, so that everything the slice derives from it
  // is the same in both copies. The quad record counts only with quad_push.
  logic outputs_equal;

  always_comb begin
    outputs_equal = {original_ready, original_push, original_valid} == {mutant_ready, mutant_push, mutant_valid};
    outputs_equal &= {original_pass, original_index, original_last, original_x, original_y, original_address} ==
                     {mutant_pass, mutant_index, mutant_last, mutant_x, mutant_y, mutant_address};
`ifdef UNQUALIFIED
    outputs_equal &= {original_descriptor, original_entry} == {mutant_descriptor, mutant_entry};
`else
    if (original_push)
      outputs_equal &= {original_descriptor, original_entry} == {mutant_descriptor, mutant_entry};
`endif
  end

  always_comb begin
    if (checking)
      assert (outputs_equal);
  end

endmodule
