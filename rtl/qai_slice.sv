// One slice: input queue, merge window, plane store, interpolator, derivative unit and output stage.
module qai_slice #(
  parameter int MERGE_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         quad_valid,
  input  logic [63:0]  quad_data,
  output logic         quad_credit,

  input  logic         plane_valid,
  input  logic [127:0] plane_data,

  output logic         beat_valid,
  output logic [191:0] beat_data,
  output logic         beat_last,
  input  logic         beat_take,

  output logic         retire_valid,
  output logic [3:0]   retire_slot,

  output logic         reset_done,
  output logic         fold_event,
  output logic         stall_event
);

  import qai_pkg::*;

  localparam int ENTRY_W = $clog2(MERGE_DEPTH);

  localparam int TOKEN_W = 8;         // {mode, last pass, pass, pixel}

  // The delay beside the reciprocal must match its stage count, and an assertion below checks it.
  localparam int RECIP_LATENCY = 5;

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      reset_done <= 1'b0;
    else
      reset_done <= 1'b1;
  end

  assign scan_out = 4'b0000;

  // INPUT QUEUE AND MERGE WINDOW
  logic               head_valid;
  logic [63:0]        head_data;
  logic               head_pop;
  logic               issue_valid;
  logic [ENTRY_W-1:0] issue_entry;
  logic               issue_ready;
  logic               issue_row_valid;
  logic [ENTRY_W-1:0] issue_row_entry;
  logic [63:0]        issue_row;
  logic               release_valid;
  logic [ENTRY_W-1:0] release_entry;

  qai_slice_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_credit (quad_credit),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  qai_merge_window #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .issue_valid     (issue_valid),
    .issue_entry     (issue_entry),
    .issue_ready     (issue_ready),
    .issue_row_valid (issue_row_valid),
    .issue_row_entry (issue_row_entry),
    .issue_row       (issue_row),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .fold_event      (fold_event),
    .stall_event     (stall_event)
  );

  // SEQUENCER
  logic               advance;
  logic               quad_space;
  logic               quad_push;
  logic [63:0]        quad_descriptor;
  logic [ENTRY_W-1:0] quad_entry;
  logic               seq_valid;
  logic [2:0]         seq_pass;
  logic [1:0]         seq_pixel;
  logic               seq_last;
  logic [13:0]        seq_x;
  logic [13:0]        seq_y;
  logic [6:0]         plane_addr;

  qai_sequencer #(
    .ENTRY_W (ENTRY_W)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_q),
    .advance         (advance),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_row_valid (issue_row_valid),
    .issue_row_entry (issue_row_entry),
    .issue_row       (issue_row),
    .quad_space      (quad_space),
    .quad_push       (quad_push),
    .quad_descriptor (quad_descriptor),
    .quad_entry      (quad_entry),
    .pixel_valid     (seq_valid),
    .pixel_pass      (seq_pass),
    .pixel_index     (seq_pixel),
    .pixel_last      (seq_last),
    .pixel_x         (seq_x),
    .pixel_y         (seq_y),
    .plane_addr      (plane_addr)
  );

  // PLANE READ AND PIXEL CENTRE
  logic        read_valid;
  logic [5:0]  read_token;
  logic        operand_valid;
  logic [5:0]  operand_token;
  logic [31:0] plane_a;
  logic [31:0] plane_b;
  logic [31:0] plane_c;
  logic [1:0]  plane_mode;
  logic [14:0] norm_x;
  logic [3:0]  length_x;
  logic [14:0] norm_y;
  logic [3:0]  length_y;

  qai_delay_line #(
    .WIDTH (6),
    .DEPTH (1)
  ) u_read_stage (
    .clk       (clk),
    .rst_n     (rst_q),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (seq_valid),
    .in_data   ({seq_last, seq_pass, seq_pixel}),
    .out_valid (read_valid),
    .out_data  (read_token)
  );

  qai_plane_store u_plane_store (
    .clk         (clk),
    .rst_n       (rst_q),
    .advance     (advance),
    .scan_en     (scan_en),
    .plane_valid (plane_valid),
    .plane_data  (plane_data),
    .read_valid  (seq_valid),
    .read_addr   (plane_addr),
    .data_valid  (read_valid),
    .plane_a     (plane_a),
    .plane_b     (plane_b),
    .plane_c     (plane_c),
    .plane_mode  (plane_mode)
  );

  qai_pixel_pos u_pixel_pos (
    .clk      (clk),
    .rst_n    (rst_q),
    .advance  (advance),
    .scan_en  (scan_en),
    .in_valid (seq_valid),
    .pixel_x  (seq_x),
    .pixel_y  (seq_y),
    .norm_x   (norm_x),
    .length_x (length_x),
    .norm_y   (norm_y),
    .length_y (length_y)
  );

  qai_delay_line #(
    .WIDTH (6),
    .DEPTH (1)
  ) u_operand_stage (
    .clk       (clk),
    .rst_n     (rst_q),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (read_valid),
    .in_data   (read_token),
    .out_valid (operand_valid),
    .out_data  (operand_token)
  );

  // PLANE EVALUATION
  logic               eval_valid;
  logic [TOKEN_W-1:0] eval_token;
  logic [31:0]        eval_value;

  qai_plane_eval #(
    .SIDE_W (TOKEN_W)
  ) u_plane_eval (
    .clk       (clk),
    .rst_n     (rst_q),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (operand_valid),
    .in_side   ({plane_mode, operand_token}),
    .in_flat   (plane_mode[1] & (operand_token[4:2] != 3'd0)),
    .plane_a   (plane_a),
    .plane_b   (plane_b),
    .plane_c   (plane_c),
    .norm_x    (norm_x),
    .length_x  (length_x),
    .norm_y    (norm_y),
    .length_y  (length_y),
    .out_valid (eval_valid),
    .out_side  (eval_token),
    .out_value (eval_value)
  );

  // RECIPROCAL AND ALIGNED DELAY
  logic               eval_first;
  logic               recip_valid;
  logic [31:0]        recip_value;
  logic               aligned_valid;
  logic [TOKEN_W-1:0] aligned_token;
  logic [31:0]        aligned_value;
  logic               aligned_first;

  assign eval_first = eval_token[4:2] == 3'd0;

  qai_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_q),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (eval_valid & eval_first),
    .in_value  (eval_value),
    .out_valid (recip_valid),
    .out_value (recip_value)
  );

  logic               next_valid;
  logic [TOKEN_W-1:0] next_token;
  logic [31:0]        next_value;

  qai_delay_line #(
    .WIDTH (TOKEN_W + 32),
    .DEPTH (RECIP_LATENCY - 1)
  ) u_recip_delay (
    .clk       (clk),
    .rst_n     (rst_q),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (eval_valid),
    .in_data   ({eval_token, eval_value}),
    .out_valid (next_valid),
    .out_data  ({next_token, next_value})
  );

  qai_delay_line #(
    .WIDTH (TOKEN_W + 32),
    .DEPTH (1)
  ) u_recip_align (
    .clk       (clk),
    .rst_n     (rst_q),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (next_valid),
    .in_data   ({next_token, next_value}),
    .out_valid (aligned_valid),
    .out_data  ({aligned_token, aligned_value})
  );

  assign aligned_first = aligned_token[4:2] == 3'd0;

  // W REGISTER
  logic [31:0] w_value;

  qai_w_store u_w_store (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .write_en    (aligned_valid & aligned_first & advance),
    .write_pixel (aligned_token[1:0]),
    .write_data  (recip_value),
    .read_en     (next_valid & advance),
    .read_pixel  (next_token[1:0]),
    .read_data   (w_value)
  );

  // PERSPECTIVE MULTIPLY
  logic               use_product;
  logic               final_valid;
  logic [TOKEN_W-1:0] final_token;
  logic [31:0]        final_value;

  assign use_product = ~aligned_first & (aligned_token[7:6] == MODE_PERSPECTIVE);

  qai_persp_mul #(
    .SIDE_W (TOKEN_W)
  ) u_persp_mul (
    .clk         (clk),
    .rst_n       (rst_q),
    .advance     (advance),
    .scan_en     (scan_en),
    .in_valid    (aligned_valid),
    .in_side     (aligned_token),
    .use_product (use_product),
    .in_value    (aligned_value),
    .in_w        (w_value),
    .in_bypass   (aligned_first ? recip_value : aligned_value),
    .out_valid   (final_valid),
    .out_side    (final_token),
    .out_value   (final_value)
  );

  // DERIVATIVES
  logic               deriv_valid;
  logic [TOKEN_W-1:0] deriv_token;
  logic [31:0]        deriv_value;
  logic [31:0]        deriv_difference;

  qai_deriv #(
    .SIDE_W (TOKEN_W)
  ) u_deriv (
    .clk            (clk),
    .rst_n          (rst_q),
    .advance        (advance),
    .scan_en        (scan_en),
    .in_valid       (final_valid),
    .in_side        (final_token),
    .in_pixel       (final_token[1:0]),
    .in_value       (final_value),
    .out_valid      (deriv_valid),
    .out_side       (deriv_token),
    .out_value      (deriv_value),
    .out_difference (deriv_difference)
  );

  // OUTPUT STAGE
  qai_out_stage #(
    .ENTRY_W (ENTRY_W)
  ) u_out_stage (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .advance         (advance),
    .quad_push       (quad_push),
    .quad_descriptor (quad_descriptor),
    .quad_entry      (quad_entry),
    .quad_space      (quad_space),
    .in_valid        (deriv_valid),
    .in_pixel        (deriv_token[1:0]),
    .in_first        (deriv_token[4:2] == 3'd0),
    .in_last         (deriv_token[5]),
    .in_value        (deriv_value),
    .in_difference   (deriv_difference),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_take       (beat_take),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .release_valid   (release_valid),
    .release_entry   (release_entry)
  );

  // CHECKS
  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_q) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_q && checks_armed_q == {4{16'hA5C3}}) begin
      assert (recip_valid == (aligned_valid & aligned_first))
        else $error("reciprocal and delay line out of step");
    end
  end

endmodule
