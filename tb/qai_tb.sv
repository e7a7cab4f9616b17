`timescale 1ns / 1ps

module qai_tb;

  import qai_tb_fp32::*;

  // BENCH CONSTANTS
  localparam int VECTOR_WORDS = 1 << 19;
  localparam int FSUB_WORDS = 1 << 14;
  localparam logic [31:0] VECTOR_MARKER = 32'h5141_4956;
  localparam logic [31:0] FSUB_MARKER = 32'h5141_4653;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;
  localparam logic [4:0] RING_NODE = 5'd12;
  localparam real RING_PERIOD_NS = 10.03;
  localparam int READY_LOW_AFTER_RESET = 5;     // clk edges after rst_n rises with both readies still low
  localparam int RESET_SETTLE = 7;              // clk edges after rst_n falls until every output is low
  localparam int RING_ABANDON_WINDOW = 40;      // ring_clk edges after ring_rst_n rises in which busy is legal
  localparam int RING_CLOSE_WINDOW = 12;        // ring_clk edges after a response in which its access may still be open
  localparam int CORE_ERROR_WINDOW = 12;        // ring_clk edges after rst_n rises in which an error response is legal
  localparam int STALL_LIMIT = 6000;            // clk cycles without a transfer on any link
  localparam int ERROR_LIMIT = 20;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic         quad_valid_q = 1'b0;
  logic [63:0]  quad_data_q = '0;
  logic         plane_valid_q = 1'b0;
  logic [127:0] plane_data_q = '0;
  logic [3:0]   attr_ready_q = '0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic [511:0] tex_in = '0;

  wire          quad_valid = quad_valid_q & rst_n;
  wire          plane_valid = plane_valid_q & rst_n;
  wire  [3:0]   attr_ready = attr_ready_q & {4{rst_n}};
  wire          quad_ready;
  wire          plane_ready;
  wire  [511:0] tex_out;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [35:0]  scan_out;
  wire  [3:0]   attr_valid;
  wire  [191:0] attr_data [4];
  wire  [3:0]   attr_last;
  wire  [3:0]   attr_slice;

  qai_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data_q),
    .plane_valid    (plane_valid),
    .plane_ready    (plane_ready),
    .plane_data     (plane_data_q),
    .tex_in         (tex_in),
    .tex_out        (tex_out),
    .attr0_valid    (attr_valid[0]),
    .attr0_ready    (attr_ready[0]),
    .attr0_data     (attr_data[0]),
    .attr0_last     (attr_last[0]),
    .attr0_slice    (attr_slice[0]),
    .attr1_valid    (attr_valid[1]),
    .attr1_ready    (attr_ready[1]),
    .attr1_data     (attr_data[1]),
    .attr1_last     (attr_last[1]),
    .attr1_slice    (attr_slice[1]),
    .attr2_valid    (attr_valid[2]),
    .attr2_ready    (attr_ready[2]),
    .attr2_data     (attr_data[2]),
    .attr2_last     (attr_last[2]),
    .attr2_slice    (attr_slice[2]),
    .attr3_valid    (attr_valid[3]),
    .attr3_ready    (attr_ready[3]),
    .attr3_data     (attr_data[3]),
    .attr3_last     (attr_last[3]),
    .attr3_slice    (attr_slice[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // RESULT REPORTING
  int error_count = 0;
  longint cycle = 0;
  string test_name = "workload";

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  // A bench-owned generator keeps runs identical across simulators.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // VECTORS
  logic [31:0] vectors [VECTOR_WORDS];
  int triangle_count;
  int plane_count;
  int quad_count;
  int phase_count;
  int triangle_base;
  int plane_base;
  int quad_base;
  int phase_base;
  int plane_lookahead = 1 << 30;              // triangles the plane sender may run ahead of the quad sender
  int ddy_table_base = 0;                     // model's ddy under the y-up convention, 0 where the file has none

  function automatic int triangle_plane_first(input int triangle);
    return int'(vectors[triangle_base + 4 * triangle]);
  endfunction

  function automatic int triangle_plane_count(input int triangle);
    return int'(vectors[triangle_base + 4 * triangle + 1]);
  endfunction

  function automatic int triangle_quad_count(input int triangle);
    return int'(vectors[triangle_base + 4 * triangle + 2]);
  endfunction

  function automatic logic [31:0] triangle_previous(input int triangle);
    return vectors[triangle_base + 4 * triangle + 3];
  endfunction

  function automatic logic [127:0] plane_record(input int index);
    int base;

    base = plane_base + 5 * index;
    return {vectors[base + 3], vectors[base + 2], vectors[base + 1], vectors[base]};
  endfunction

  function automatic int plane_triangle(input int index);
    return int'(vectors[plane_base + 5 * index + 4]);
  endfunction

  function automatic logic [63:0] quad_word(input int index);
    return {vectors[quad_base + 5 * index + 1], vectors[quad_base + 5 * index]};
  endfunction

  function automatic logic [31:0] quad_triangle(input int index);
    return vectors[quad_base + 5 * index + 2];
  endfunction

  function automatic logic [31:0] quad_control(input int index);
    return vectors[quad_base + 5 * index + 3];
  endfunction

  function automatic logic [31:0] expected_value(input int quad, input int pass, input int pixel);
    int base;

    base = int'(vectors[quad_base + 5 * quad + 4]);
    return vectors[base + 4 * pass + pixel];
  endfunction

  function automatic int phase_field(input int phase, input int field);
    return int'(vectors[phase_base + 4 * phase + field]);
  endfunction

  function automatic logic [31:0] model_ddy_up(input int quad, input int pass);
    return vectors[ddy_table_base + 7 * quad + pass - 1];
  endfunction

  // Per-triangle progress of the senders
  int triangle_planes_sent [];
  int triangle_quads_sent [];

  // Case files are named under tests/cases, and +cases=FOLDER reads them from another copy.
  string cases_folder = "tests/cases";

  function automatic string case_file(input string path);
    if (path.len() > 11 && path.substr(0, 10) == "tests/cases") return {cases_folder, path.substr(11, path.len() - 1)};
    return path;
  endfunction

  task automatic load_vectors(input string path);
    int total;

    path = case_file(path);
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    if (vectors[0] != VECTOR_MARKER) begin
      fail($sformatf("%s is not a vector file", path));
      $finish;
    end
    triangle_count = int'(vectors[1]);
    plane_count = int'(vectors[2]);
    quad_count = int'(vectors[3]);
    phase_count = int'(vectors[4]);
    triangle_base = int'(vectors[5]);
    plane_base = int'(vectors[6]);
    quad_base = int'(vectors[7]);
    phase_base = int'(vectors[8]);
    total = int'(vectors[10]);
    if (total > VECTOR_WORDS || total < 12 || vectors[total - 1] != VECTOR_MARKER) begin
      fail($sformatf("%s is truncated", path));
      $finish;
    end
    plane_lookahead = vectors[11] == NONE ? 1 << 30 : int'(vectors[11]);
    ddy_table_base = int'(vectors[12]);
    triangle_planes_sent = new[triangle_count];
    triangle_quads_sent = new[triangle_count];
    quad_accept_cycle = new[quad_count];
    quad_window = new[quad_count];
    quad_ddy = new[quad_count];
    $display("vectors %s: %0d triangles, %0d plane records, %0d quads, %0d phases, plane lookahead %0d",
             path, triangle_count, plane_count, quad_count, phase_count, plane_lookahead);
  endtask

  // QUAD FIELDS
  function automatic logic [12:0] field_x(input logic [63:0] quad);
    return quad[12:0];
  endfunction

  function automatic logic [12:0] field_y(input logic [63:0] quad);
    return quad[25:13];
  endfunction

  function automatic logic [3:0] field_coverage(input logic [63:0] quad);
    return quad[29:26];
  endfunction

  function automatic logic [3:0] field_slot(input logic [63:0] quad, input int pixel);
    return quad[30 + 4 * pixel +: 4];
  endfunction

  function automatic int field_count(input logic [63:0] quad);
    return int'(quad[48:46]);
  endfunction

  function automatic logic [14:0] field_tag(input logic [63:0] quad);
    return quad[63:49];
  endfunction

  // STEERING EXPECTATION
  logic [1:0] tile_code = 2'd1;
  logic [1:0] tile_code_other = 2'd1;

  function automatic int slice_of(input logic [12:0] x, input logic [12:0] y, input logic [1:0] code);
    int shift;
    logic [12:0] column;
    logic [12:0] row;

    shift = int'(code) + 2;
    column = x >> shift;
    row = y >> shift;
    return int'(column[2:0] ^ {row[0], row[2:1]});
  endfunction

  // DDY CONVENTION EXPECTATION
  // A quad accepted outside a change window carries ddy_settled. A window opens when the bench queues a
  // write that changes CONTROL[2] and closes when a read of STATUS shows the new convention in use. The
  // change takes effect at an idle cycle that the bench cannot see, so a quad accepted inside the window
  // may carry either convention. All its beats must carry the same one, and the window's quads switch
  // once, old before new, in acceptance order. A STATUS read that still shows the old convention makes
  // every quad accepted before the read old. A sender that needs the new convention at a given quad stops
  // before it and waits for the change to show, so that quad falls after the window.
  logic ddy_settled = 1'b0;
  int ddy_window = -1;                        // open window, -1 for none
  logic ddy_window_to [$];
  longint ddy_window_old_until [$];           // quads accepted before this cycle carry the old convention
  longint ddy_window_last_old [$];            // latest acceptance seen with the old convention
  longint ddy_window_first_new [$];           // earliest acceptance seen with the new convention
  longint quad_accept_cycle [];
  int quad_window [];
  logic quad_ddy [];                          // ddy_settled when the quad was accepted
  longint ddy_beats [2] = '{0, 0};            // beats 1 to n checked under each convention
  longint ddy_window_quads [2] = '{0, 0};     // window quads seen with the old and the new convention
  longint ddy_special [2][4];                 // ddy of +0, -0, NaN and infinity checked under each convention
  longint ddy_negative_w3 = 0;                // beats 0 with bit 191 set of quads under the y-up convention
  longint ddy_single_beats = 0;               // n = 0 bursts of quads under the y-up convention

  // BENCH STATE OF THE CORE DOMAIN
  typedef int index_queue[$];
  index_queue pending [bit [25:0]];           // fragments outstanding at each position, oldest first
  int outstanding = 0;
  int slot_pixels [16];                       // covered pixels accepted and not yet retired
  logic [7:0] slot_loaded [16];               // plane indices accepted since the last core reset

  logic burst_active [8];
  logic burst_broken [8];
  int burst_beat [8];
  int burst_count [8];
  logic [63:0] burst_descriptor [8];
  int burst_owner [8][4];
  logic burst_ddy [8];

  longint quads_accepted = 0;
  longint planes_accepted = 0;
  longint beats_accepted = 0;
  longint folds_seen = 0;
  longint bursts_seen = 0;
  longint slice_folds [8];

  // Sender positions and limits, set by the test sequence between clock edges
  int plane_next = 0;
  int plane_stop = 0;
  int quad_next = 0;
  int quad_stop = 0;
  int dead_below = 0;
  logic plane_presenting = 1'b0;
  logic quad_presenting = 1'b0;
  int quad_gap = 0;
  bit prearm_after_reset = 0;
  int prearm_plane = 0;
  int prearm_quad = 0;

  // Port behaviour
  int port_hold_quad = -1;                    // ports not ready until this quad is accepted
  logic [3:0] port_stopped = '0;              // ports held not ready by a directed test
  int stop_after_quad [4] = '{-1, -1, -1, -1}; // hold the port once this quad's burst has left it
  int ready_percent [4] = '{100, 100, 100, 100};
  int ready_hold [4] = '{0, 0, 0, 0};
  int ready_hold_left [4] = '{0, 0, 0, 0};
  longint port_beat_limit [4] = '{-1, -1, -1, -1}; // beats a port may take in all, -1 for no limit

  // Observations
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  int first_ready_edge = -1;
  longint idle_edges = 0;
  longint held_record_cycles = 0;
  bit plane_ready_watch = 0;
  longint plane_ready_rise = -1;
  longint port_beats [4] = '{0, 0, 0, 0};
  logic [3:0] last_valid_stalled = '0;
  logic [191:0] last_stalled_data [4];
  logic [3:0] last_stalled_last = '0;
  logic [3:0] last_stalled_slice = '0;
  longint measure_from_beats = -1;
  longint measure_to_beats = -1;
  longint measure_start_cycle = -1;
  longint measure_start_beats = 0;
  longint measure_end_cycle = -1;
  longint measure_end_beats = 0;
  bit burst_was_cut = 0;
  bit order_watch = 0;                        // note the bursts that leave at order_position
  bit [25:0] order_position;
  int order_ports [$];
  longint order_cycles [$];

  // Retired pixels leave the per-slot count, which must never go below zero.
  task automatic retire(input int receiver);
    logic [63:0] descriptor;

    descriptor = burst_descriptor[receiver];
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (descriptor[26 + pixel]) begin
        slot_pixels[field_slot(descriptor, pixel)]--;
        assert (slot_pixels[field_slot(descriptor, pixel)] >= 0)
        else fail($sformatf("slot %0d retired more pixels than were accepted", field_slot(descriptor, pixel)));
      end
    end
    burst_active[receiver] = 1'b0;
    bursts_seen++;

    // Ready for the next cycle is set after the beats of this edge, so the port stops at once.
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (descriptor[26 + pixel] && burst_owner[receiver][pixel] == stop_after_quad[receiver % 4]) begin
        port_stopped[receiver % 4] = 1'b1;
        stop_after_quad[receiver % 4] = -1;
      end
    end
  endtask

  task automatic start_burst(input int receiver, input logic [191:0] data, input logic last);
    logic [63:0] descriptor;
    bit [25:0] position;
    logic [3:0] coverage;
    logic [3:0] joined;
    int count;
    int taken;
    int lowest;
    int owner [4];
    logic [3:0] slot;
    logic [7:0] needed;
    index_queue waiting;

    descriptor = data[63:0];
    coverage = field_coverage(descriptor);
    count = field_count(descriptor);
    position = {field_y(descriptor), field_x(descriptor)};
    burst_active[receiver] = 1'b1;
    burst_broken[receiver] = 1'b1;
    burst_beat[receiver] = 1;
    burst_count[receiver] = count;
    burst_descriptor[receiver] = descriptor;

    if (last != (count == 0)) begin
      fail($sformatf("port %0d slice %0d: beat 0 of an n = %0d burst has last = %0d",
                     receiver % 4, receiver / 4, count, last));
    end
    if (coverage == 4'd0) begin
      fail($sformatf("port %0d slice %0d: burst with no coverage, descriptor %h", receiver % 4, receiver / 4, descriptor));
      if (last) burst_active[receiver] = 1'b0;
      return;
    end
    if (slice_of(field_x(descriptor), field_y(descriptor), tile_code) != receiver &&
        slice_of(field_x(descriptor), field_y(descriptor), tile_code_other) != receiver) begin
      fail($sformatf("quad (%0d, %0d) left slice %0d, expected slice %0d", field_x(descriptor), field_y(descriptor),
                     receiver, slice_of(field_x(descriptor), field_y(descriptor), tile_code)));
    end

    // Oldest fragments whose union is the coverage
    joined = 4'd0;
    taken = 0;
    if (pending.exists(position)) begin
      waiting = pending[position];
      foreach (waiting[i]) begin
        int quad;
        logic [63:0] sent;

        quad = waiting[i];
        sent = quad_word(quad);
        if ((field_coverage(sent) & ~coverage) != 4'd0 || (field_coverage(sent) & joined) != 4'd0 ||
            field_count(sent) != count || field_tag(sent) != field_tag(descriptor)) begin
          break;
        end
        joined |= field_coverage(sent);
        for (int pixel = 0; pixel < 4; pixel++) begin
          if (sent[26 + pixel]) owner[pixel] = quad;
        end
        taken++;
        if (joined == coverage) break;
      end
    end
    if (taken == 0 || joined != coverage) begin
      fail($sformatf("port %0d slice %0d: descriptor %h (x %0d y %0d coverage %b n %0d tag %0d) is not the union of the oldest fragments outstanding there (%0d)",
                     receiver % 4, receiver / 4, descriptor, field_x(descriptor), field_y(descriptor), coverage,
                     count, field_tag(descriptor), pending.exists(position) ? pending[position].size() : 0));
      if (last) burst_active[receiver] = 1'b0;
      return;
    end

    // Slots of covered and helper pixels
    needed = 8'hFF >> (7 - count);
    lowest = 0;
    while (!coverage[lowest]) lowest++;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (!coverage[pixel]) owner[pixel] = owner[lowest];
      slot = coverage[pixel] ? field_slot(quad_word(owner[pixel]), pixel) : field_slot(quad_word(owner[lowest]), lowest);
      if (field_slot(descriptor, pixel) != slot) begin
        fail($sformatf("quad (%0d, %0d): pixel %0d names slot %0d, expected %0d (coverage %b)",
                       field_x(descriptor), field_y(descriptor), pixel, field_slot(descriptor, pixel), slot, coverage));
      end
      assert ((slot_loaded[slot] & needed) == needed)
      else fail($sformatf("beat for a pixel of slot %0d whose planes 0 to %0d were not all loaded", slot, count));
      burst_owner[receiver][pixel] = owner[pixel];
    end

    for (int i = 0; i < taken; i++) begin
      void'(pending[position].pop_front());
    end
    if (pending[position].size() == 0) pending.delete(position);
    outstanding -= taken;
    folds_seen += taken - 1;
    slice_folds[receiver] += taken - 1;
    burst_broken[receiver] = 1'b0;

    // Pass 0
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [31:0] expected;

      expected = expected_value(owner[pixel], 0, pixel);
      if (data[64 + 32 * pixel +: 32] != expected) begin
        fail($sformatf("quad (%0d, %0d) pixel %0d: w %h, expected %h", field_x(descriptor), field_y(descriptor),
                       pixel, data[64 + 32 * pixel +: 32], expected));
      end
    end
    if (burst_ddy_allowed(receiver) == 2'b10) begin
      if (data[191]) ddy_negative_w3++;
      if (count == 0) ddy_single_beats++;
    end
    if (count == 0) retire(receiver);
  endtask

  task automatic continue_burst(input int receiver, input logic [191:0] data, input logic last);
    logic [63:0] descriptor;
    int pass;
    logic [31:0] expected [4];
    logic [31:0] ddx;
    logic [31:0] ddy;

    descriptor = burst_descriptor[receiver];
    pass = burst_beat[receiver];
    if (last != (pass == burst_count[receiver])) begin
      fail($sformatf("port %0d slice %0d: beat %0d of an n = %0d burst has last = %0d",
                     receiver % 4, receiver / 4, pass, burst_count[receiver], last));
    end
    if (!burst_broken[receiver]) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        expected[pixel] = expected_value(burst_owner[receiver][pixel], pass, pixel);
        if (data[32 * pixel +: 32] != expected[pixel]) begin
          fail($sformatf("quad (%0d, %0d) pixel %0d attribute %0d: %h, expected %h", field_x(descriptor),
                         field_y(descriptor), pixel, pass, data[32 * pixel +: 32], expected[pixel]));
        end
      end
      ddx = subtract(expected[1], expected[0]);
      ddy = subtract(expected[2], expected[0]);
      expect_ddy(receiver, pass, data[191], ddy);
      if (data[159:128] != ddx || data[191:160] != ddy) begin
        fail($sformatf("quad (%0d, %0d) attribute %0d: ddx %h ddy %h, expected %h %h (ddy convention %0d)",
                       field_x(descriptor), field_y(descriptor), pass, data[159:128], data[191:160], ddx, ddy,
                       burst_ddy[receiver]));
      end
    end
    if (last || pass >= burst_count[receiver]) begin
      if (burst_broken[receiver]) burst_active[receiver] = 1'b0;
      else retire(receiver);
    end
    else begin
      burst_beat[receiver] = pass + 1;
    end
  endtask

  // Conventions that the quads of a burst allow, bit c for convention c
  function automatic logic [1:0] burst_ddy_allowed(input int receiver);
    logic [1:0] allowed;

    allowed = 2'b11;
    for (int pixel = 0; pixel < 4; pixel++) begin
      int quad;

      quad = burst_owner[receiver][pixel];
      if (quad_window[quad] < 0 || quad_accept_cycle[quad] < ddy_window_old_until[quad_window[quad]]) begin
        allowed &= 2'b01 << quad_ddy[quad];
      end
    end
    return allowed;
  endfunction

  task automatic ddy_record(input int quad, input logic convention);
    int window;
    longint accepted;

    window = quad_window[quad];
    accepted = quad_accept_cycle[quad];
    if (window < 0) return;
    if (convention == quad_ddy[quad]) begin
      ddy_window_quads[0]++;
      if (accepted > ddy_window_first_new[window]) begin
        fail($sformatf("quad %0d accepted at cycle %0d carries the old ddy convention, one accepted at cycle %0d the new",
                       quad, accepted, ddy_window_first_new[window]));
      end
      if (accepted > ddy_window_last_old[window]) ddy_window_last_old[window] = accepted;
    end
    else begin
      ddy_window_quads[1]++;
      if (accepted < ddy_window_last_old[window]) begin
        fail($sformatf("quad %0d accepted at cycle %0d carries the new ddy convention, one accepted at cycle %0d the old",
                       quad, accepted, ddy_window_last_old[window]));
      end
      if (accepted < ddy_window_first_new[window]) ddy_window_first_new[window] = accepted;
    end
  endtask

  // ddy expected in beat pass of a burst. Beat 1 fixes the burst's convention: the one its quads allow, or
  // for window quads the one it shows, and every later beat must keep it.
  task automatic expect_ddy(input int receiver, input int pass, input logic sign, inout logic [31:0] ddy);
    logic [31:0] turned;
    int single;
    int class_index;

    if (pass == 1) begin
      logic [1:0] allowed;

      allowed = burst_ddy_allowed(receiver);
      if (allowed == 2'b00) begin
        fail($sformatf("port %0d slice %0d: a burst joins quads accepted under both ddy conventions", receiver % 4,
                       receiver / 4));
        allowed = 2'b11;
      end
      burst_ddy[receiver] = allowed == 2'b11 ? sign ^ ddy[31] : allowed[1];
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (pixel == 0 || burst_owner[receiver][pixel] != burst_owner[receiver][pixel - 1]) begin
          ddy_record(burst_owner[receiver][pixel], burst_ddy[receiver]);
        end
      end
    end

    // The model's own ddy under the y-up convention, for a quad that did not fold
    turned = {~ddy[31], ddy[30:0]};
    single = burst_owner[receiver][0];
    for (int pixel = 1; pixel < 4; pixel++) begin
      if (burst_owner[receiver][pixel] != single) single = -1;
    end
    if (ddy_table_base != 0 && single >= 0 && model_ddy_up(single, pass) != turned) begin
      fail($sformatf("quad %0d attribute %0d: the model gives ddy %h under the y-up convention, the bench %h", single,
                     pass, model_ddy_up(single, pass), turned));
    end

    ddy_beats[burst_ddy[receiver]]++;
    class_index = ddy[30:0] == 31'd0 ? int'(ddy[31]) : is_nan(ddy) ? 2 : is_infinite(ddy) ? 3 : -1;
    if (class_index >= 0) ddy_special[burst_ddy[receiver]][class_index]++;
    if (burst_ddy[receiver]) ddy = turned;
  endtask

  task automatic take_beat(input int port);
    int receiver;
    bit first;

    receiver = port + 4 * int'(attr_slice[port]);
    beats_accepted++;
    first = !burst_active[receiver];
    if (first && order_watch && attr_data[port][25:0] == order_position) begin
      order_ports.push_back(port);
      order_cycles.push_back(cycle);
    end
    if (first) start_burst(receiver, attr_data[port], attr_last[port]);
    else continue_burst(receiver, attr_data[port], attr_last[port]);
`ifdef QAI_DDY_CHECK
    ddy_copy_beat(port, receiver, first);
`endif
  endtask

  // The copy assertion reads registers inside the block, which a netlist names otherwise, so it is
  // compiled only on request (+define+QAI_DDY_CHECK).
`ifdef QAI_DDY_CHECK
  `include "qai_ddy_check.svh"
`endif

  // Sender rules
  function automatic bit triangle_dead(input logic [31:0] triangle);
    return triangle != NONE && int'(triangle) < dead_below;
  endfunction

  function automatic bit plane_allowed(input int index);
    int triangle;
    logic [31:0] previous;

    int older;

    triangle = plane_triangle(index);
    if (quad_next < quad_stop && quad_triangle(quad_next) != NONE &&
        triangle > int'(quad_triangle(quad_next)) + plane_lookahead) begin
      return 0;
    end
    previous = triangle_previous(triangle);
    if (previous == NONE || triangle_dead(previous)) return 1;
    older = int'(previous);
    return triangle_quads_sent[older] == triangle_quad_count(older);
  endfunction

  function automatic bit quad_allowed(input int index);
    logic [31:0] triangle;
    logic [31:0] control;

    int owner;

    triangle = quad_triangle(index);
    control = quad_control(index);
    if (quad_gap < int'(control[15:0])) return 0;
    if (control[16] && (outstanding != 0 || burst_any_active())) return 0;
    if (triangle == NONE) return 1;
    owner = int'(triangle);
    return triangle_planes_sent[owner] == triangle_plane_count(owner);
  endfunction

  function automatic bit burst_any_active();
    for (int receiver = 0; receiver < 8; receiver++) begin
      if (burst_active[receiver]) return 1;
    end
    return 0;
  endfunction

  task automatic accept_plane(input int index);
    logic [127:0] record;
    int triangle;
    logic [3:0] slot;

    record = plane_record(index);
    triangle = plane_triangle(index);
    slot = record[99:96];
    slot_loaded[slot][record[102:100]] = 1'b1;
    triangle_planes_sent[triangle]++;
    planes_accepted++;
  endtask

  task automatic accept_quad(input int index);
    logic [63:0] quad;
    logic [31:0] triangle;
    bit [25:0] position;
    int owner;

    quad = quad_word(index);
    triangle = quad_triangle(index);
    quads_accepted++;
    quad_accept_cycle[index] = cycle;
    quad_window[index] = ddy_window;
    quad_ddy[index] = ddy_settled;
    if (triangle != NONE) begin
      owner = int'(triangle);
      if (triangle_planes_sent[owner] != triangle_plane_count(owner)) begin
        fail($sformatf("quad %0d accepted before the plane records of its triangle", index));
      end
      triangle_quads_sent[owner]++;
    end
    if (field_coverage(quad) == 4'd0) return;
    position = {field_y(quad), field_x(quad)};
    pending[position].push_back(index);
    outstanding++;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (quad[26 + pixel]) slot_pixels[field_slot(quad, pixel)]++;
    end
  endtask

  task automatic clear_core_state();
    pending.delete();
    outstanding = 0;
    for (int slot = 0; slot < 16; slot++) begin
      slot_pixels[slot] = 0;
      slot_loaded[slot] = '0;
    end
    for (int receiver = 0; receiver < 8; receiver++) begin
      if (burst_active[receiver] && !burst_broken[receiver]) burst_was_cut = 1;
      burst_active[receiver] = 1'b0;
      burst_broken[receiver] = 1'b0;
    end
    plane_presenting = 1'b0;
    quad_presenting = 1'b0;
    tile_code = 2'd1;
    tile_code_other = 2'd1;
    ddy_settled = 1'b0;
    ddy_window = -1;
    quads_accepted = 0;
    planes_accepted = 0;
    beats_accepted = 0;
    folds_seen = 0;
    last_valid_stalled = '0;
  endtask

  // CORE DOMAIN, EVERY CLOCK EDGE
  always @(posedge clk) begin
    cycle++;

    // Link checks while the block is in reset
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges > RESET_SETTLE) begin
        assert (quad_ready === 1'b0 && plane_ready === 1'b0)
        else fail("quad_ready or plane_ready not low while rst_n is asserted");
        assert (attr_valid === 4'd0 && attr_last === 4'd0 && attr_slice === 4'd0)
        else fail("attribute port valid, last or slice not low while rst_n is asserted");
      end
    end
    else begin
      reset_high_edges++;
      if (reset_low_edges > 0) first_ready_edge = -1;
      reset_low_edges = 0;
      if (reset_high_edges <= READY_LOW_AFTER_RESET) begin
        assert (quad_ready !== 1'b1 && plane_ready !== 1'b1)
        else fail($sformatf("a link ready %0d cycles after rst_n rose, before the block can report ready",
                            reset_high_edges));
      end
      if (first_ready_edge < 0 && (quad_ready === 1'b1 || plane_ready === 1'b1)) begin
        first_ready_edge = reset_high_edges;
      end
    end

    if (!rst_n) begin
      clear_core_state();
      if (prearm_after_reset) begin
        plane_next = prearm_plane;
        quad_next = prearm_quad;
        plane_presenting = 1'b1;
        quad_presenting = 1'b1;
        plane_data_q <= plane_record(prearm_plane);
        quad_data_q <= quad_word(prearm_quad);
      end
      plane_valid_q <= plane_presenting;
      quad_valid_q <= quad_presenting;
      attr_ready_q <= '0;
    end
    else begin
      // Attribute ports
      for (int port = 0; port < 4; port++) begin
        if (last_valid_stalled[port]) begin
          assert (attr_valid[port] && attr_data[port] == last_stalled_data[port] &&
                  attr_last[port] == last_stalled_last[port] && attr_slice[port] == last_stalled_slice[port])
          else fail($sformatf("port %0d dropped or changed a beat before it was taken", port));
        end
        last_valid_stalled[port] = attr_valid[port] && !attr_ready[port];
        last_stalled_data[port] = attr_data[port];
        last_stalled_last[port] = attr_last[port];
        last_stalled_slice[port] = attr_slice[port];
        if (attr_valid[port] && attr_ready[port]) begin
          port_beats[port]++;
          take_beat(port);
        end
      end
      if (measure_from_beats >= 0 && measure_start_cycle < 0 && beats_accepted >= measure_from_beats) begin
        measure_start_cycle = cycle;
        measure_start_beats = beats_accepted;
      end
      if (measure_to_beats >= 0 && measure_end_cycle < 0 && beats_accepted >= measure_to_beats) begin
        measure_end_cycle = cycle;
        measure_end_beats = beats_accepted;
      end

      // Plane link
      if (plane_ready_watch && plane_ready === 1'b1 && plane_ready_rise < 0) plane_ready_rise = cycle;
      if (plane_presenting && !plane_ready && slot_pixels[plane_record(plane_next)[99:96]] > 0) begin
        held_record_cycles++;
      end
      if (plane_presenting && plane_ready) begin
        accept_plane(plane_next);
        plane_presenting = 1'b0;
        plane_next++;
      end
      while (!plane_presenting && plane_next < plane_stop && triangle_dead(plane_triangle(plane_next))) begin
        plane_next++;
      end
      if (!plane_presenting && plane_next < plane_stop && plane_allowed(plane_next)) begin
        plane_presenting = 1'b1;
        plane_data_q <= plane_record(plane_next);
      end
      plane_valid_q <= plane_presenting;

      // Quad link
      quad_gap++;
      if (quad_presenting && quad_ready) begin
        accept_quad(quad_next);
        quad_presenting = 1'b0;
            quad_next++;
        quad_gap = 0;
      end
      while (!quad_presenting && quad_next < quad_stop && triangle_dead(quad_triangle(quad_next))) begin
        quad_next++;
      end
      if (!quad_presenting && quad_next < quad_stop && quad_allowed(quad_next)) begin
        quad_presenting = 1'b1;
        quad_data_q <= quad_word(quad_next);
      end
      quad_valid_q <= quad_presenting;

      // Ready of the attribute receivers
      for (int port = 0; port < 4; port++) begin
        logic ready;

        if (port_stopped[port] || quad_next <= port_hold_quad ||
            port_beat_limit[port] >= 0 && port_beats[port] >= port_beat_limit[port]) begin
          ready = 1'b0;
        end
        else if (ready_hold_left[port] > 0) begin
          ready_hold_left[port]--;
          ready = 1'b0;
        end
        else if (ready_hold[port] > 0 && random_next() % 500 == 0) begin
          ready_hold_left[port] = ready_hold[port];
          ready = 1'b0;
        end
        else begin
          ready = (random_next() % 100) < ready_percent[port];
        end
        attr_ready_q[port] <= ready;
      end
    end

    // Progress watchdog, counting only cycles with work outstanding
    if (rst_n && (quad_valid && quad_ready || plane_valid && plane_ready || |(attr_valid & attr_ready)) ||
        !(outstanding != 0 || quad_presenting || plane_presenting || burst_any_active())) begin
      idle_edges = 0;
    end
    else begin
      idle_edges++;
    end
    if (idle_edges > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles with %0d fragments outstanding, quad %0d and plane %0d presented",
                     STALL_LIMIT, outstanding, quad_presenting ? quad_next : -1, plane_presenting ? plane_next : -1));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // Texture bus
  logic [511:0] tex_history [2];
  logic [63:0] tex_state = 64'h9E37_79B9_7F4A_7C15;

  always @(posedge clk) begin
    tex_history[1] <= tex_history[0];
    tex_history[0] <= tex_in;
    tex_state <= {tex_state[62:0], tex_state[63] ^ tex_state[62] ^ tex_state[60] ^ tex_state[59]};
    tex_in <= {8{tex_state}} ^ {tex_in[510:0], tex_in[511]};
    if (cycle > 4 && tex_out !== tex_history[1]) begin
      fail("tex_out is not tex_in delayed by two clock cycles");
    end
  end

  // RING SIDE
  typedef enum logic [2:0] {REQUEST_QUEUED, REQUEST_SENT, REQUEST_ACCEPTED, REQUEST_DONE, REQUEST_ABANDONED} request_state_t;

  localparam int REQUEST_SLOTS = 64;
  logic [47:0] request_word [REQUEST_SLOTS];
  request_state_t request_state [REQUEST_SLOTS];
  logic [47:0] response_word [REQUEST_SLOTS];
  int request_issued = 0;
  logic [47:0] slot_words [$];                // words to drive, one a ring cycle
  int slot_requests [$];                      // their request numbers, -1 for a word in transit
  int accepted_request = -1;
  bit ring_background = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int core_reset_ring_edges = 1000;
  longint ring_cycle = 0;
  real last_ring_edge_ns = 0.0;
  longint last_response_edge = -1000;
  logic previous_in_valid = 1'b0;
  logic [47:0] previous_in_data = '0;
  int previous_in_request = -1;
  int driven_request = -1;
  longint passed_words = 0;
  longint busy_seen = 0;
  longint reset_passed_words = 0;
  longint reset_busy_seen = 0;

  // The node sees ring_rst_n through two flops, so it acts in reset from the third edge after the
  // pin falls to the second edge after it rises.
  logic [1:0] ring_sync_model = 2'b00;
  bit node_in_reset = 1;
  bit node_was_in_reset = 1;

  function automatic bit request_for_node(input logic [47:0] word);
    return word[47:46] == 2'b00 && word[44:40] == RING_NODE;
  endfunction

  // Requests that the register map refuses
  function automatic bit request_refused(input logic [47:0] word);
    logic [7:0] address;

    address = word[39:32];
    if (address > 8'h08) return 1;
    if (word[45] && address != 8'h01 && address != 8'h03) return 1;
    return word[45] && address == 8'h01 && word[1:0] == 2'd3;
  endfunction

  function automatic logic [47:0] background_word();
    logic [31:0] pick;
    logic [4:0] node;
    logic [2:0] opcode;

    pick = random_next();
    node = pick[4:0];
    opcode = pick[7:5];
    if (node == RING_NODE && opcode[2:1] == 2'b00) node = 5'd3;
    return {opcode, node, pick[15:8], random_next()};
  endfunction

  // Ring driver and monitor
  always @(posedge ring_clk) begin
    logic out_valid;
    logic [47:0] out_data;

    ring_cycle++;
    last_ring_edge_ns = $realtime;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    if (!rst_n) core_reset_ring_edges = 0;
    else core_reset_ring_edges++;

    node_was_in_reset = node_in_reset;
    node_in_reset = !ring_sync_model[1];
    ring_sync_model = {ring_sync_model[0], ring_rst_n};
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end
    else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end

    if (node_was_in_reset) begin
      // The first edges only flush the reset synchronizer at power-up.
      if (ring_cycle > 3 && out_valid !== previous_in_valid) begin
        fail($sformatf("ring slot in reset: out valid %b, in valid %b one cycle earlier", out_valid, previous_in_valid));
      end
      else if (previous_in_valid && request_for_node(previous_in_data)) begin
        if (out_data !== {3'b110, RING_NODE, previous_in_data[39:32], 32'd0}) begin
          fail($sformatf("request %h in ring reset answered %h, expected busy", previous_in_data, out_data));
        end
        if (previous_in_request >= 0 && request_state[previous_in_request] == REQUEST_SENT) begin
          response_word[previous_in_request] = out_data;
          request_state[previous_in_request] = REQUEST_DONE;
        end
        reset_busy_seen++;
      end
      else if (previous_in_valid) begin
        if (out_data !== previous_in_data) begin
          fail($sformatf("ring word %h in ring reset left as %h", previous_in_data, out_data));
        end
        reset_passed_words++;
      end
    end
    else if (previous_in_valid && !request_for_node(previous_in_data)) begin
      if (!(out_valid === 1'b1 && out_data === previous_in_data)) begin
        fail($sformatf("ring word %h for node %0d did not pass unchanged (out valid %b data %h)",
                       previous_in_data, previous_in_data[44:40], out_valid, out_data));
      end
      passed_words++;
    end
    else begin
      bit same_slot_answer;

      same_slot_answer = 0;
      if (out_valid === 1'b1) begin
        if (out_data[47] != 1'b1 || out_data[44:40] != RING_NODE) begin
          fail($sformatf("ring slot carries %h, not a response of node %0d", out_data, RING_NODE));
        end
        else if (out_data[47:45] == 3'b110 || out_data[47:45] == 3'b111 && previous_in_request >= 0 &&
                 request_state[previous_in_request] == REQUEST_SENT && accepted_request < 0) begin
          // Busy, and an error for a core in reset, answer the request of the same slot
          if (previous_in_request < 0 || request_state[previous_in_request] != REQUEST_SENT) begin
            fail($sformatf("busy response %h in a slot that held no request", out_data));
          end
          else begin
            if (out_data[31:0] != 32'd0) fail($sformatf("busy or error response %h carries data", out_data));
            if (out_data[45] && core_reset_ring_edges > CORE_ERROR_WINDOW) begin
              fail($sformatf("error response to request %h in its own slot with the core out of reset",
                             request_word[previous_in_request]));
            end
            if (!out_data[45] && accepted_request < 0 && ring_high_edges > RING_ABANDON_WINDOW &&
                ring_cycle - last_response_edge > RING_CLOSE_WINDOW) begin
              fail($sformatf("busy response to %h with no access in progress", request_word[previous_in_request]));
            end
            if (!out_data[45]) busy_seen++;
            if (out_data[39:32] != request_word[previous_in_request][39:32]) begin
              fail($sformatf("response %h does not carry the address of request %h", out_data,
                             request_word[previous_in_request]));
            end
            response_word[previous_in_request] = out_data;
            request_state[previous_in_request] = REQUEST_DONE;
            same_slot_answer = 1;
          end
        end
        else begin
          // Read data, write acknowledge or refusal of the access in progress
          if (accepted_request < 0) begin
            fail($sformatf("response %h with no access in progress", out_data));
          end
          else begin
            if (out_data[47:45] == 3'b111 && !request_refused(request_word[accepted_request])) begin
              fail($sformatf("error response to legal request %h", request_word[accepted_request]));
            end
            if (out_data[47:45] != 3'b100 && out_data[31:0] != 32'd0) begin
              fail($sformatf("response %h carries data", out_data));
            end
            if (out_data[39:32] != request_word[accepted_request][39:32]) begin
              fail($sformatf("response %h does not carry the address of request %h", out_data,
                             request_word[accepted_request]));
            end
            response_word[accepted_request] = out_data;
            request_state[accepted_request] = REQUEST_DONE;
            accepted_request = -1;
            last_response_edge = ring_cycle;
          end
        end
      end
      if (previous_in_valid && previous_in_request >= 0 && !same_slot_answer &&
          request_state[previous_in_request] == REQUEST_SENT) begin
        if (accepted_request >= 0) begin
          fail($sformatf("request %h was taken while access %h was still in progress",
                         request_word[previous_in_request], request_word[accepted_request]));
        end
        accepted_request = previous_in_request;
        request_state[previous_in_request] = REQUEST_ACCEPTED;
      end
    end

    // A reset abandons the access in progress and any response still waiting for a slot.
    if (node_in_reset) begin
      if (accepted_request >= 0) request_state[accepted_request] = REQUEST_ABANDONED;
      accepted_request = -1;
    end

    // Next slot
    previous_in_valid = ring_in_valid;
    previous_in_data = ring_in_data;
    previous_in_request = driven_request;
    if (slot_words.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= slot_words.pop_front();
      driven_request = slot_requests.pop_front();
      if (driven_request >= 0) request_state[driven_request] = REQUEST_SENT;
    end
    else if (ring_background && random_next() % 4 == 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= background_word();
      driven_request = -1;
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= background_word();
      driven_request = -1;
    end
  end

  // Queue a request; the driver puts it on the ring at its next edge.
  function automatic int ring_queue(input logic write, input logic [7:0] address, input logic [31:0] data);
    int id;

    id = request_issued % REQUEST_SLOTS;
    request_word[id] = {2'b00, write, RING_NODE, address, write ? data : 32'd0};
    request_state[id] = REQUEST_QUEUED;
    request_issued++;
    slot_words.push_back(request_word[id]);
    slot_requests.push_back(id);
    return id;
  endfunction

  // Queue a word that is no request for this node; the monitor checks that it passes.
  function automatic void ring_queue_word(input logic [47:0] word);
    slot_words.push_back(word);
    slot_requests.push_back(-1);
  endfunction

  // Wait for the answer; an access that a ring reset abandons gets none.
  task automatic ring_wait(input int id, input int timeout_cycles, output logic [47:0] response, output bit answered);
    int waited;

    waited = 0;
    while (request_state[id] != REQUEST_DONE && request_state[id] != REQUEST_ABANDONED && waited < timeout_cycles) begin
      @(negedge ring_clk);
      waited++;
    end
    answered = request_state[id] == REQUEST_DONE;
    response = response_word[id];
    if (!answered && request_state[id] != REQUEST_ABANDONED) begin
      if (request_state[id] == REQUEST_ACCEPTED && accepted_request == id) accepted_request = -1;
      request_state[id] = REQUEST_ABANDONED;
    end
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [47:0] response);
    int id;
    bit answered;

    @(negedge ring_clk);
    id = ring_queue(write, address, data);
    ring_wait(id, 400, response, answered);
    if (!answered) begin
      fail($sformatf("no response to ring %s of address %h", write ? "write" : "read", address));
      response = '0;
      return;
    end
    if (response[44:40] != RING_NODE) fail($sformatf("response %h names node %0d", response, response[44:40]));
    if (!response[46] && response[45] != write) fail($sformatf("response %h does not match a %s", response,
                                                                write ? "write" : "read"));
  endtask

  // Repeat while busy, or refused for a core that is not ready
  task automatic ring_access_retry(input logic write, input logic [7:0] address, input logic [31:0] data,
                                   output logic [47:0] response);
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(write, address, data, response);
      if (response[47:45] != 3'b110 && !(response[47:45] == 3'b111 && core_reset_ring_edges <= CORE_ERROR_WINDOW)) begin
        return;
      end
      repeat (3) @(negedge ring_clk);
    end
    fail($sformatf("ring access to %h refused 50 times, last response %h", address, response));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] response;

    ring_access_retry(1'b0, address, 32'd0, response);
    if (response[47:45] != 3'b100) fail($sformatf("read of register %h answered with %h", address, response));
    value = response[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [47:0] response;

    ring_access_retry(1'b1, address, value, response);
    if (response[47:45] != 3'b101) fail($sformatf("write of register %h answered with %h", address, response));
  endtask

  task automatic ring_expect_error(input logic write, input logic [7:0] address, input logic [31:0] value);
    logic [47:0] response;

    ring_access_retry(write, address, value, response);
    if (response[47:45] != 3'b111) begin
      fail($sformatf("%s of address %h with %h answered %h, expected an error", write ? "write" : "read",
                     address, value, response));
    end
  endtask

  task automatic check_register(input logic [7:0] address, input longint expected, input string name);
    logic [31:0] value;

    ring_read(address, value);
    if (value != expected[31:0]) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // Counters seen at the ports against the block's own
  task automatic check_counters();
    check_register(8'h04, quads_accepted, "QUADS");
    check_register(8'h05, planes_accepted, "PLANES");
    check_register(8'h06, folds_seen, "FOLDS");
    check_register(8'h08, beats_accepted, "BEATS");
  endtask

  task automatic clear_counters();
    ring_write(8'h03, 32'd1);
    @(negedge clk);
    quads_accepted = 0;
    planes_accepted = 0;
    beats_accepted = 0;
    folds_seen = 0;
  endtask

  // PHASES
  int phase_timeout = 60000;

  task automatic start_phase(input int phase);
    @(negedge clk);
    plane_next = phase_field(phase, 0);
    plane_stop = phase_field(phase, 1);
    quad_next = phase_field(phase, 2);
    quad_stop = phase_field(phase, 3);
    port_hold_quad = -1;
    for (int quad = quad_next; quad < quad_stop; quad++) begin
      logic [31:0] control;

      control = quad_control(quad);
      if (control[17]) port_hold_quad = quad;
    end
  endtask

  function automatic bit phase_drained();
    return plane_next >= plane_stop && quad_next >= quad_stop && !plane_presenting && !quad_presenting &&
           outstanding == 0 && !burst_any_active();
  endfunction

  task automatic wait_drained(input string what);
    longint start;

    start = cycle;
    while (!phase_drained()) begin
      @(negedge clk);
      if (cycle - start > phase_timeout) begin
        fail($sformatf("%s did not finish in %0d cycles: quad %0d of %0d, plane %0d of %0d, %0d fragments outstanding",
                       what, phase_timeout, quad_next, quad_stop, plane_next, plane_stop, outstanding));
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic run_phase(input int phase);
    start_phase(phase);
    wait_drained($sformatf("phase %0d", phase));
  endtask

  // Beats expected from a range of quads when nothing folds
  function automatic longint phase_beats(input int first, input int stop);
    longint total;

    total = 0;
    for (int quad = first; quad < stop; quad++) begin
      if (field_coverage(quad_word(quad)) != 4'd0) total += field_count(quad_word(quad)) + 1;
    end
    return total;
  endfunction

  // CORE RESET
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Pick the point to resume after a reset: the first triangle that no sender has touched.
  function automatic int untouched_triangle();
    int resume;

    resume = dead_below;
    for (int triangle = dead_below; triangle < triangle_count; triangle++) begin
      if (triangle_planes_sent[triangle] != 0 || triangle_quads_sent[triangle] != 0) resume = triangle + 1;
    end
    if (plane_presenting && plane_triangle(plane_next) >= resume) resume = plane_triangle(plane_next) + 1;
    if (quad_presenting && quad_triangle(quad_next) != NONE && int'(quad_triangle(quad_next)) >= resume) begin
      resume = int'(quad_triangle(quad_next)) + 1;
    end
    return resume;
  endfunction

  function automatic int first_quad_of(input int triangle, input int from);
    for (int quad = from; quad < quad_count; quad++) begin
      if (quad_triangle(quad) != NONE && int'(quad_triangle(quad)) == triangle) return quad;
    end
    return quad_count;
  endfunction

  // Reset the core with the senders and receivers, resume at an untouched one-record triangle, and present its
  // record, its quad and a ring read in the first cycle after the reset ends.
  // The release falls about 1 ns after a ring_clk edge, so that a ring request driven at that edge is sampled in
  // the first ring cycle after the reset. With exact set the pulse starts when needed and exactly the given
  // number of clk edges sample it low, else it starts at once and lasts at least that long.
  task automatic core_reset_and_resume(input int cycles, input int stop_quad, input bit exact);
    int resume;
    int id;
    logic [47:0] response;
    bit answered;
    logic [31:0] value;
    bit ring_first;
    real pulse;
    real release_ns;
    real phase;

    pulse = cycles * period_ns;
    release_ns = last_ring_edge_ns + RING_PERIOD_NS + 1.0;
    while (release_ns - pulse < $realtime + 0.5) release_ns += RING_PERIOD_NS;

    // Both ends of an exact pulse share one clk phase, which is kept clear of the rising edges.
    phase = release_ns - period_ns / 2.0;
    phase = phase - period_ns * $floor(phase / period_ns);
    if (phase < 0.1 * period_ns || phase > 0.9 * period_ns) release_ns += 0.25 * period_ns;
    if (exact) #(release_ns - pulse - $realtime);

    resume = untouched_triangle();
    while (resume < triangle_count && triangle_plane_count(resume) != 1) resume++;
    if (resume >= triangle_count) begin
      fail("vectors hold no one-record triangle to resume with");
      return;
    end
    rst_n = 1'b0;
    $display("core reset at cycle %0d for %0.1f ns", cycle, release_ns - $realtime);
    dead_below = resume;
    prearm_plane = triangle_plane_first(resume);
    prearm_quad = first_quad_of(resume, quad_next);
    prearm_after_reset = 1;
    plane_stop = prearm_plane + 1;
    quad_stop = prearm_quad + 1;

    // A request queued here goes on the ring at the edge before the release. It is left out while another
    // access is in progress, whose answer it could not be told from.
    #(release_ns - 3.0 - $realtime);
    ring_first = accepted_request < 0 && slot_words.size() == 0;
    if (ring_first) id = ring_queue(1'b0, 8'h00, 32'd0);
    #(release_ns - $realtime);
    if (exact ? reset_low_edges != cycles : reset_low_edges < cycles) begin
      fail($sformatf("core reset sampled low at %0d clk edges, intended %0d", reset_low_edges, cycles));
    end
    rst_n = 1'b1;
    @(negedge clk);
    prearm_after_reset = 0;

    if (ring_first) ring_wait(id, 400, response, answered);
    if (ring_first && !answered) fail("no response to the ring read made in the first cycle after the core reset");
    else if (ring_first && !(response[47:45] inside {3'b110, 3'b111} ||
                             response[47:45] == 3'b100 && response[31:0] == 32'h5141_4901)) begin
      fail($sformatf("ring read of ID in the first cycle after the core reset answered %h", response));
    end

    wait_drained("first quad after the core reset");
    $display("core reset of %0d cycles: first ready %0d cycles after rst_n rose", cycles, first_ready_edge);
    if (plane_next != prearm_plane + 1 || quad_next != prearm_quad + 1) fail("first plane or quad after the reset was lost");
    ring_read(8'h02, value);
    if (value[11:4] != 8'hFF) fail($sformatf("STATUS %h after the core reset does not show every slice ready", value));
    plane_stop = phase_field(0, 1);
    quad_stop = stop_quad;
  endtask

  // CORE RESET DURING A RING READ
  // Read a register and assert rst_n for at least eight clk cycles, starting the given number of clk cycles
  // after the ring edge at which the node takes the read.
  task automatic read_across_core_reset(input logic [7:0] address, input int offset, output logic [47:0] response);
    int id;
    bit answered;

    while (accepted_request >= 0 || slot_words.size() != 0) @(negedge ring_clk);
    repeat (12) @(negedge ring_clk);
    id = ring_queue(1'b0, address, 32'd0);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(offset * period_ns);
    rst_n = 1'b0;
    repeat (9) @(negedge clk);
    rst_n = 1'b1;
    ring_wait(id, 100, response, answered);
    if (!answered) begin
      fail($sformatf("read of %h with a core reset %0d cycles after it was taken got no response", address, offset));
      response = '0;
    end
    while (quad_ready !== 1'b1) @(negedge clk);
  endtask

  // The core answers an access that it performed before the reset, and performs one that it had not yet
  // seen after the reset. ID reads the same either way, so its data must be exact. QUADS reads the count
  // before the reset or 0, and once an offset gives the count every later one must too.
  task automatic core_reset_during_read(input int last_offset);
    logic [47:0] response;
    int exact;
    int counted;
    int cleared;
    int first_counted;
    longint expected;

    exact = 0;
    for (int offset = 0; offset <= last_offset; offset++) begin
      read_across_core_reset(8'h00, offset, response);
      if (response[47:45] != 3'b100 || response[31:0] != 32'h5141_4901) begin
        fail($sformatf("read of ID with a core reset %0d cycles after it was taken answered %h", offset, response));
      end
      else begin
        exact++;
      end
    end

    load_vectors("tests/cases/empty_quads.hex");
    plane_next = 0;
    plane_stop = 0;
    quad_next = 0;
    counted = 0;
    cleared = 0;
    first_counted = -1;
    for (int offset = 0; offset <= last_offset; offset += 3) begin
      quad_stop = quad_next + 5 + offset;
      while (quad_next < quad_stop || quad_presenting) @(negedge clk);
      repeat (20) @(negedge clk);
      expected = quads_accepted;
      read_across_core_reset(8'h04, offset, response);
      if (response[47:45] == 3'b100 && response[31:0] == expected[31:0]) begin
        counted++;
        if (first_counted < 0) first_counted = offset;
      end
      else if (response[47:45] == 3'b100 && response[31:0] == 32'd0 && first_counted < 0) begin
        cleared++;
      end
      else begin
        fail($sformatf("read of QUADS (%0d) with a core reset %0d cycles after it was taken answered %h", expected,
                       offset, response));
      end
    end
    $display("core reset during a read: ID exact at %0d of %0d offsets; QUADS counted at %0d offsets from %0d cycles, performed after the reset at %0d",
             exact, last_offset + 1, counted, first_counted, cleared);
  endtask

  // RING RESET
  // Reset the ring for exactly the given ring_clk cycles while a write of CONTROL is in progress. Two more
  // writes reach the node at the first and second edges after the release, while its synchronizer still
  // holds it in reset, and must be answered busy and change nothing. A read of ID follows at the third
  // edge, the first cycle after the reset, and must get busy or its data.
  task automatic ring_reset_in_access(input int cycles);
    int refused [2];
    int probe;
    logic [47:0] response;
    logic [31:0] value;
    bit answered;

    @(negedge ring_clk);
    void'(ring_queue(1'b1, 8'h01, 32'd1));
    repeat (2) @(negedge ring_clk);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    repeat (cycles - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    refused[0] = ring_queue(1'b1, 8'h01, 32'd2);
    refused[1] = ring_queue(1'b1, 8'h01, 32'd0);
    probe = ring_queue(1'b0, 8'h00, 32'd0);
    @(posedge ring_clk);
    #1;
    if (ring_low_edges != cycles) begin
      fail($sformatf("ring reset sampled low at %0d ring_clk edges, intended %0d", ring_low_edges, cycles));
    end
    ring_rst_n = 1'b1;

    ring_wait(probe, 60, response, answered);
    $display("ring reset of %0d cycles: read at the third edge after the release answered %h", cycles, response);
    if (!answered) fail("ring read in the first cycle after the ring reset got no response");
    else if (!(response[47:45] == 3'b110 || response[47:45] == 3'b100 && response[31:0] == 32'h5141_4901)) begin
      fail($sformatf("ring read in the first cycle after the ring reset answered %h", response));
    end
    foreach (refused[i]) begin
      if (request_state[refused[i]] != REQUEST_DONE || response_word[refused[i]][47:45] != 3'b110) begin
        fail($sformatf("write %h at ring edge %0d after the release was not answered busy (%h)",
                       request_word[refused[i]], i + 1, response_word[refused[i]]));
      end
    end
    ring_read(8'h00, value);
    if (value != 32'h5141_4901) fail($sformatf("ID reads %h after the ring reset", value));
    ring_read(8'h01, value);
    if (value != 32'd1) fail($sformatf("CONTROL reads %h after the ring reset, a refused write took effect", value));
  endtask

  // Reset the ring for exactly the given ring_clk cycles, starting one edge after the node took a read, and
  // fill every slot from the first edge after the fall to the third edge after the release. The slots take
  // in turn a request for this node, a word for node 7 and a read response that names this node, starting
  // at the given rotation. Every request is answered busy, the one at the third edge after the release busy
  // or normally, and the read in progress gets no answer.
  task automatic ring_reset_requests(input int cycles, input int rotation);
    int pending;
    int slots;
    int requests [$];
    int request_slot [$];
    longint passed_before;
    int busy_count;
    int normal_count;
    logic [47:0] response;
    logic [31:0] value;
    bit answered;

    while (accepted_request >= 0 || slot_words.size() != 0) @(negedge ring_clk);
    repeat (12) @(negedge ring_clk);
    passed_before = reset_passed_words;

    // Slots from the read in progress to the third edge after the release
    slots = cycles + 3;
    pending = ring_queue(1'b0, 8'h00, 32'd0);
    for (int slot = 0; slot < slots; slot++) begin
      case ((slot + rotation) % 3)
        0: begin
          requests.push_back(ring_queue(slot % 2 == 1, slot % 2 == 1 ? 8'h01 : 8'h00, 32'd1));
          request_slot.push_back(slot);
        end
        1: ring_queue_word({3'b000 | 3'(slot % 2), 5'd7, 8'(slot), 32'hC0DE_0000 | 32'(slot)});
        default: ring_queue_word({3'b100, RING_NODE, 8'(slot), 32'h5EED_0000 | 32'(slot)});
      endcase
    end

    // The read is taken at the edge before the fall
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1;
    if (ring_low_edges != cycles) begin
      fail($sformatf("ring reset sampled low at %0d ring_clk edges, intended %0d", ring_low_edges, cycles));
    end
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Answers
    busy_count = 0;
    normal_count = 0;
    foreach (requests[i]) begin
      ring_wait(requests[i], 60, response, answered);
      if (!answered) begin
        fail($sformatf("request %h at ring edge %0d after the fall got no response", request_word[requests[i]],
                       request_slot[i] + 1));
      end
      else if (response[47:45] == 3'b110) begin
        busy_count++;
      end
      else if (request_slot[i] == slots - 1 &&
               (request_word[requests[i]][45] ? response[47:45] == 3'b101 :
                response[47:45] == 3'b100 && response[31:0] == 32'h5141_4901)) begin
        normal_count++;
      end
      else begin
        fail($sformatf("request %h at ring edge %0d after the fall answered %h", request_word[requests[i]],
                       request_slot[i] + 1, response));
      end
    end
    if (request_state[pending] != REQUEST_ABANDONED) begin
      fail($sformatf("read in progress at the ring reset ended as %s with %h", request_state[pending].name(),
                     response_word[pending]));
    end
    ring_read(8'h00, value);
    if (value != 32'h5141_4901) fail($sformatf("ID reads %h after the ring reset", value));
    $display("ring reset of %0d cycles, rotation %0d: %0d requests, %0d busy, %0d answered normally, %0d other words, %0d passed in reset",
             cycles, rotation, requests.size(), busy_count, normal_count, slots - requests.size(),
             reset_passed_words - passed_before);
  endtask

  // FP32 SUBTRACT CHECK
  logic [31:0] fsub_vectors [FSUB_WORDS];

  task automatic check_subtract();
    int count;
    int mismatches;

    $readmemh(case_file("tests/cases/fsub.hex"), fsub_vectors);
    if (fsub_vectors[0] != FSUB_MARKER) begin
      fail("tests/cases/fsub.hex is not a subtraction vector file");
      return;
    end
    count = int'(fsub_vectors[1]);
    mismatches = 0;
    for (int i = 0; i < count; i++) begin
      logic [31:0] result;

      result = subtract(fsub_vectors[2 + 3 * i], fsub_vectors[3 + 3 * i]);
      if (result != fsub_vectors[4 + 3 * i]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("bench subtract %h - %h = %h, model %h", fsub_vectors[2 + 3 * i], fsub_vectors[3 + 3 * i],
                         result, fsub_vectors[4 + 3 * i]));
        end
      end
    end
    $display("bench subtraction checked on %0d model vectors, %0d mismatches", count, mismatches);
  endtask

  // TESTS
  task automatic sustained(input string path, input string figure, input bit sender_ahead);
    longint total;
    longint start;

    load_vectors(path);
    if (sender_ahead) plane_lookahead = 1 << 30;
    total = phase_beats(phase_field(0, 2), phase_field(0, 3));
    measure_from_beats = total / 10;
    measure_to_beats = total - total / 10;
    start = cycle;
    run_phase(0);
    if (measure_start_cycle < 0 || measure_end_cycle <= measure_start_cycle) begin
      fail("measurement window not reached");
      return;
    end
    $display("FIGURE %s %0d", figure,
             (1000 * (measure_end_beats - measure_start_beats) + (measure_end_cycle - measure_start_cycle) / 2) /
             (measure_end_cycle - measure_start_cycle));
    $display("FIGURE measure_start_ns %0d", longint'(measure_start_cycle * period_ns));
    $display("FIGURE measure_end_ns %0d", longint'(measure_end_cycle * period_ns));
    $display("%0d beats in %0d cycles, %0d folds", total, cycle - start, folds_seen);
    check_counters();
  endtask

  task automatic test_folds();
    logic [31:0] stalls;
    logic [31:0] folds;
    longint folds_before;

    load_vectors("tests/cases/folds.hex");
    ring_background = 1;

    // Adjacent fragment after the first one issued: no stall and no fold
    clear_counters();
    run_phase(0);
    ring_read(8'h07, stalls);
    ring_read(8'h06, folds);
    $display("adjacent fragments into an idle slice: %0d folds, %0d stall cycles", folds, stalls);
    if (stalls != 0) fail($sformatf("adjacent fragment into an idle slice stalled %0d cycles", stalls));
    if (folds != folds_seen) fail($sformatf("FOLDS %0d, bench saw %0d", folds, folds_seen));

    // Disjoint fragments behind each busy slice fold
    clear_counters();
    slice_folds = '{default: 0};
    run_phase(1);
    ring_read(8'h06, folds);
    ring_read(8'h07, stalls);
    $display("fragments behind a busy slice: %0d folds, %0d stall cycles", folds, stalls);
    if (folds != folds_seen) fail($sformatf("FOLDS %0d, bench saw %0d", folds, folds_seen));
    foreach (slice_folds[slice]) begin
      if (slice_folds[slice] == 0) fail($sformatf("no fold seen behind busy slice %0d", slice));
    end

    // Overlap, other tag and other count stall
    clear_counters();
    folds_before = folds_seen;
    run_phase(2);
    ring_read(8'h06, folds);
    ring_read(8'h07, stalls);
    $display("overlapping fragments: %0d folds, %0d stall cycles", folds, stalls);
    if (folds != folds_seen) fail($sformatf("FOLDS %0d, bench saw %0d", folds, folds_seen));
    if (stalls == 0) fail("overlapping fragments caused no stall cycle");

    // Mixed traffic with random folds and stalls
    clear_counters();
    run_phase(3);
    ring_read(8'h06, folds);
    ring_read(8'h07, stalls);
    $display("clustered traffic: %0d folds, %0d stall cycles", folds, stalls);
    if (folds != folds_seen) fail($sformatf("FOLDS %0d, bench saw %0d", folds, folds_seen));
    check_counters();

    // Single-pixel overlaps and other n on waiting entries of full windows
    clear_counters();
    for (int phase = 4; phase < phase_count - 2; phase++) begin
      run_phase(phase);
    end
    ring_read(8'h06, folds);
    ring_read(8'h07, stalls);
    $display("overlaps in full windows: %0d folds, %0d stall cycles", folds, stalls);
    if (folds != 0 || folds_seen != 0) fail($sformatf("FOLDS %0d, bench saw %0d, in overlaps that must stall", folds, folds_seen));
    if (stalls == 0) fail("overlaps in full windows caused no stall cycle");
    check_counters();

    // Disjoint fragments on reallocated entries 0 to 3
    run_phase(phase_count - 2);
    clear_counters();
    run_phase(phase_count - 1);
    ring_read(8'h06, folds);
    ring_read(8'h07, stalls);
    $display("fragments on reallocated entries: %0d folds, %0d stall cycles", folds, stalls);
    if (stalls != 0) fail($sformatf("disjoint fragments on reallocated entries stalled %0d cycles", stalls));
    if (folds != folds_seen) fail($sformatf("FOLDS %0d, bench saw %0d", folds, folds_seen));
    check_counters();
  endtask

  task automatic test_one_slice();
    load_vectors("tests/cases/one_slice.hex");
    for (int phase = 0; phase < phase_count; phase++) begin
      run_phase(phase);
    end
    check_counters();
    test_one_free_entry();
    check_counters();
  endtask

  // A FULL WINDOW WITH ONE FREE ENTRY
  // Release the ports and wait until each has stopped after the burst of its own quad.
  task automatic release_until_stopped(input int stop_quad [4], input string what);
    longint start;

    @(negedge clk);
    for (int port = 0; port < 4; port++) begin
      stop_after_quad[port] = stop_quad[port];
      port_stopped[port] = stop_quad[port] < 0;
    end
    start = cycle;
    while (port_stopped != 4'hF) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: ports %b still running", what, ~port_stopped));
        stop_after_quad = '{-1, -1, -1, -1};
        port_stopped = 4'hF;
      end
    end
  endtask

  // Send the quads of a phase with the ports held and wait until the last one is accepted.
  task automatic send_held(input int phase, input int timeout, output bit accepted);
    longint start;

    @(negedge clk);
    port_hold_quad = -1;
    plane_next = phase_field(phase, 0);
    plane_stop = phase_field(phase, 1);
    quad_next = phase_field(phase, 2);
    quad_stop = phase_field(phase, 3);
    start = cycle;
    accepted = 1;
    while (quad_next < quad_stop || quad_presenting || plane_next < plane_stop || plane_presenting) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        accepted = 0;
        return;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  // Each round takes the four slices of one side, one on each port. The quads on entries 0 to e - 1 leave,
  // while the one on entry e stays. 31 quads then take every other entry, and once the quad on entry e has
  // left, entry e is the only free one. A held port still takes three beats, so the quads on entry 0, on entry
  // e and on the lowest entry of the refill have n = 7, and none of them can leave before its port is
  // released. A further quad for each slice must take entry e, so that its input queue drains and the link
  // accepts five quads for each slice and three for the other side.
  task automatic one_free_round(input int entry, input int phase);
    int early [4];
    int late [4];
    bit accepted;

    port_stopped = 4'hF;
    early = '{-1, -1, -1, -1};
    late = '{-1, -1, -1, -1};
    for (int quad = phase_field(phase, 2); quad < phase_field(phase, 3); quad++) begin
      int port;

      port = slice_of(field_x(quad_word(quad)), field_y(quad_word(quad)), tile_code) % 4;
      early[port] = late[port];
      late[port] = quad;
    end

    // Entries 0 to e, then entries 0 to e - 1 leave
    send_held(phase, 2000, accepted);
    if (!accepted) fail($sformatf("round of entry %0d: quads on entries 0 to %0d not accepted", entry, entry));
    release_until_stopped(early, $sformatf("round of entry %0d, entries below it", entry));

    // Every other entry, then entry e leaves
    send_held(phase + 1, 2000, accepted);
    if (!accepted) fail($sformatf("round of entry %0d: quads on the other entries not accepted", entry));
    release_until_stopped(late, $sformatf("round of entry %0d, the entry itself", entry));

    // Only entry e is free
    send_held(phase + 2, 1000, accepted);
    if (!accepted) begin
      fail($sformatf("windows with only entry %0d free took no quad: quad %0d of %0d not accepted", entry,
                     quad_next, quad_stop));
    end
    port_stopped = 4'h0;
    wait_drained($sformatf("round of entry %0d", entry));
  endtask

  task automatic test_one_free_entry();
    load_vectors("tests/cases/one_free_entry.hex");
    for (int round = 0; round < phase_count / 3; round++) begin
      one_free_round(round % 32, 3 * round);
    end
    $display("windows with one free entry: %0d rounds", phase_count / 3);
  endtask

  task automatic test_slot_reuse();
    load_vectors("tests/cases/slot_reuse.hex");
    run_phase(0);
    $display("plane records held for a slot in use: %0d cycles", held_record_cycles);
    if (held_record_cycles == 0) fail("no plane record was held for a slot still in use");
    check_counters();
  endtask

  // A record for slot 5 waits in the plane input buffer behind an old pixel of slot 5 that port 0 holds in
  // slice 0. A quad of slot 9 must pass it, and a quad of the new triangle of slot 5 must wait for it. The
  // new triangle has two records, so plane_ready stays low until the head record is released.
  task automatic test_plane_buffer_hazard();
    int other;
    int old;
    int renewed;
    int old_quad;
    int other_quad;
    int new_quad;
    longint start;
    longint records_cycle;
    longint other_done_cycle;
    longint new_accept_cycle;
    longint release_cycle;
    longint old_beats;
    longint new_beats;

    load_vectors("tests/cases/plane_hazard.hex");
    other = 0;
    old = 1;
    renewed = 2;
    old_quad = first_quad_of(old, 0);
    other_quad = first_quad_of(other, 0);
    new_quad = first_quad_of(renewed, 0);

    // Old pixel held in slice 0
    @(negedge clk);
    port_stopped = 4'b0001;
    port_hold_quad = -1;
    plane_next = triangle_plane_first(other);
    plane_stop = triangle_plane_first(renewed);
    quad_next = old_quad;
    quad_stop = old_quad + 1;
    start = cycle;
    while (!(quad_next == quad_stop && !quad_presenting && plane_next == plane_stop && !plane_presenting &&
             attr_valid[0] === 1'b1)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("old quad of slot 5 did not reach port 0");
        return;
      end
    end
    old_beats = port_beats[0];
    new_beats = port_beats[1];

    // Both records of the new triangle accepted
    plane_stop = triangle_plane_first(renewed) + triangle_plane_count(renewed);
    while (plane_next < plane_stop || plane_presenting) @(negedge clk);
    records_cycle = cycle;
    repeat (4) @(negedge clk);
    plane_ready_watch = 1;
    plane_ready_rise = -1;
    if (port_beats[0] != old_beats || slot_pixels[5] != 1) begin
      fail($sformatf("old pixel of slot 5 left before the new records were accepted (%0d beats, %0d pixels)",
                     port_beats[0] - old_beats, slot_pixels[5]));
    end

    // A quad of slot 9 is not held
    quad_stop = other_quad + 1;
    while (quad_next < quad_stop || quad_presenting || slot_pixels[9] != 0 || burst_active[2]) begin
      @(negedge clk);
      if (cycle - records_cycle > 2000) begin
        fail("quad of slot 9 held behind the record of slot 5");
        return;
      end
    end
    other_done_cycle = cycle;

    // The new quad of slot 5 is accepted and waits
    quad_stop = new_quad + 1;
    while (quad_next < quad_stop || quad_presenting) @(negedge clk);
    new_accept_cycle = cycle;
    repeat (300) @(negedge clk);
    if (port_beats[1] != new_beats || burst_active[1]) fail("quad of the new triangle of slot 5 left before the old pixel");
    if (plane_ready_rise >= 0) begin
      fail($sformatf("plane_ready rose at cycle %0d with the old pixel of slot 5 still held", plane_ready_rise));
    end

    // Release port 0
    release_cycle = cycle;
    port_stopped = 4'b0000;
    wait_drained("plane buffer hazard");
    plane_ready_watch = 0;
    if (plane_ready_rise < release_cycle) fail("plane_ready did not rise after the old pixel left");
    if (port_beats[0] - old_beats != 8 || port_beats[1] - new_beats != 2) begin
      fail($sformatf("%0d beats of the old quad and %0d of the new one, expected 8 and 2", port_beats[0] - old_beats,
                     port_beats[1] - new_beats));
    end
    $display("plane buffer hazard: records accepted at cycle %0d, slot 9 quad done at %0d, new quad accepted at %0d, port 0 released at %0d, plane_ready high at %0d, %0d and %0d beats checked",
             records_cycle, other_done_cycle, new_accept_cycle, release_cycle, plane_ready_rise,
             port_beats[0] - old_beats, port_beats[1] - new_beats);
  endtask

  task automatic test_backpressure();
    load_vectors("tests/cases/mixed.hex");
    ready_percent = '{60, 30, 90, 45};
    ready_hold = '{200, 400, 0, 120};
    run_phase(0);
    run_phase(1);
    ready_percent = '{35, 25, 40, 30};
    ready_hold = '{0, 0, 0, 0};
    run_phase(2);
    test_read_stall();
    ready_percent = '{100, 100, 100, 100};
    ready_hold = '{0, 0, 0, 0};
    check_counters();
  endtask

  // Quads folded from one pixel of each of four slots, so that each pixel reads other plane-store rows than the
  // pixel before it, with the ports at 35% so that the pipeline stalls at every pixel. All fragments must fold.
  task automatic test_read_stall();
    longint folds_before;

    load_vectors("tests/cases/read_stall.hex");
    ready_percent = '{35, 35, 35, 35};
    folds_before = folds_seen;
    run_phase(0);
    $display("plane reads in stalls: %0d folds", folds_seen - folds_before);
    if (folds_seen - folds_before != 3 * 16 * 8) begin
      fail($sformatf("%0d folds of single-pixel fragments, expected %0d", folds_seen - folds_before, 3 * 16 * 8));
    end
  endtask

  task automatic test_resets();
    logic [47:0] response;
    logic [31:0] value;
    int id;
    bit answered;
    int stop_quad;
    bit cut_found;

    load_vectors("tests/cases/mixed.hex");
    ring_background = 1;
    start_phase(0);
    stop_quad = quad_stop;

    // Core reset between two beats of a burst
    repeat (400) @(negedge clk);
    cut_found = 0;
    while (!cut_found) begin
      @(negedge clk);
      for (int receiver = 0; receiver < 8; receiver++) begin
        if (burst_active[receiver] && !burst_broken[receiver] && burst_count[receiver] >= 3 &&
            burst_beat[receiver] == 2) begin
          cut_found = 1;
        end
      end
    end
    burst_was_cut = 0;
    core_reset_and_resume(8, stop_quad, 0);
    if (!burst_was_cut) fail("the core reset did not cut a burst");

    // Core reset with a ring access in progress and the plane link held
    repeat (300) @(negedge clk);
    @(negedge ring_clk);
    id = ring_queue(1'b0, 8'h00, 32'd0);
    repeat (2) @(negedge ring_clk);
    core_reset_and_resume(12, stop_quad, 0);
    ring_wait(id, 600, response, answered);
    if (!answered) fail("ring read pending across a core reset got no response");
    else if (!(response[47:45] == 3'b100 && response[31:0] == 32'h5141_4901)) begin
      fail($sformatf("ring read pending across a core reset answered %h", response));
    end

    // Long core reset
    repeat (500) @(negedge clk);
    core_reset_and_resume(40, stop_quad, 0);

    // Ring reset alone in mid-access, with traffic running
    repeat (200) @(negedge clk);
    ring_reset_in_access(6);

    // Ring reset with no access
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_read(8'h00, value);

    // Requests, words in transit and responses in every slot of a ring reset
    for (int rotation = 0; rotation < 3; rotation++) begin
      ring_reset_requests(6, rotation);
    end

    wait_drained("traffic after the resets");
    check_counters();

    // Core reset at every point of a ring read
    core_reset_during_read(47);
  endtask

  // Resets of the shortest width that the specification allows
  task automatic test_short_reset();
    int stop_quad;

    load_vectors("tests/cases/mixed.hex");
    ring_background = 1;
    start_phase(0);
    stop_quad = quad_stop;
    for (int round = 0; round < 3; round++) begin
      repeat (300 + 97 * round) @(negedge clk);
      core_reset_and_resume(8, stop_quad, 1);
    end
    repeat (200) @(negedge clk);
    ring_reset_in_access(4);
    for (int rotation = 0; rotation < 3; rotation++) begin
      ring_reset_requests(4, rotation);
    end
    wait_drained("traffic after the resets");
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [47:0] response;
    int first;
    int second;
    bit answered;

    load_vectors("tests/cases/registers.hex");
    ring_background = 1;

    // Identity, reset values and refusals
    ring_read(8'h00, value);
    if (value != 32'h5141_4901) fail($sformatf("ID reads %h", value));
    ring_read(8'h01, value);
    if (value[1:0] != 2'd1) fail($sformatf("CONTROL reads %h after reset, expected tile_size code 1", value));
    ring_read(8'h02, value);
    if (value[0] != 1'b1 || value[1] != 1'b0 || value[3:2] != 2'd1 || value[11:4] != 8'hFF) begin
      fail($sformatf("STATUS reads %h when idle after reset", value));
    end
    ring_read(8'h03, value);
    if (value != 32'd0) fail($sformatf("COUNTER_CLEAR reads %h", value));
    ring_expect_error(1'b1, 8'h00, 32'd7);
    ring_expect_error(1'b1, 8'h02, 32'd0);
    ring_expect_error(1'b1, 8'h04, 32'd0);
    ring_expect_error(1'b1, 8'h08, 32'd0);
    ring_expect_error(1'b0, 8'h09, 32'd0);
    ring_expect_error(1'b0, 8'hFF, 32'd0);
    ring_expect_error(1'b1, 8'h40, 32'd5);
    ring_expect_error(1'b1, 8'h01, 32'd3);
    ring_read(8'h01, value);
    if (value[1:0] != 2'd1) fail($sformatf("CONTROL changed to %h by a refused write", value));
    ring_read(8'h00, value);
    if (value != 32'h5141_4901) fail("ID changed by a write");

    // Busy: a second request while the first is in progress
    @(negedge ring_clk);
    first = ring_queue(1'b0, 8'h00, 32'd0);
    second = ring_queue(1'b0, 8'h02, 32'd0);
    ring_wait(second, 400, response, answered);
    if (!answered || response[47:45] != 3'b110) fail($sformatf("second request in progress answered %h", response));
    ring_wait(first, 400, response, answered);
    if (!answered || response[47:45] != 3'b100 || response[31:0] != 32'h5141_4901) begin
      fail($sformatf("first request answered %h", response));
    end

    // Traffic with tile_size 16, then a change requested while busy
    clear_counters();
    start_phase(0);
    repeat (300) @(negedge clk);
    tile_code_other = 2'd2;
    ring_write(8'h01, 32'd2);
    ring_read(8'h01, value);
    if (value[1:0] != 2'd2) fail($sformatf("CONTROL reads %h after writing 2", value));
    ring_read(8'h02, value);
    $display("STATUS %h with traffic after the tile_size write", value);
    if (value[1] && value[3:2] != 2'd1) fail($sformatf("STATUS %h: code changed while the change is pending", value));
    wait_drained("phase 0");
    repeat (50) @(negedge clk);
    ring_read(8'h02, value);
    if (value[1] != 1'b0 || value[3:2] != 2'd2 || value[0] != 1'b1) begin
      fail($sformatf("STATUS %h when idle after the tile_size change", value));
    end
    check_counters();
    tile_code = 2'd2;

    // tile_size 32 and 8
    run_phase(1);
    ring_write(8'h01, 32'd0);
    repeat (50) @(negedge clk);
    ring_read(8'h02, value);
    if (value[3:2] != 2'd0) fail($sformatf("STATUS %h after writing tile_size code 0 when idle", value));
    tile_code = 2'd0;
    tile_code_other = 2'd0;
    run_phase(2);
    check_counters();

    // Counter clear
    ring_write(8'h03, 32'd0);
    ring_read(8'h04, value);
    if (value != quads_accepted) fail("COUNTER_CLEAR with bit 0 low cleared the counters");
    clear_counters();
    check_counters();
    check_register(8'h07, 0, "STALLS");
    $display("ring: %0d words passed through, %0d busy responses", passed_words, busy_seen);
    if (passed_words == 0) fail("no ring word passed through the node");
  endtask

  // DDY CONVENTION
  // The tests below reach the registers through one process. The simulator inlines every task call, and
  // the ring tasks are large.
  logic service_write;
  logic [7:0] service_address;
  logic [31:0] service_data;
  logic [47:0] service_response;
  bit service_busy = 0;

  initial begin
    forever begin
      wait (service_busy);
      ring_access_retry(service_write, service_address, service_data, service_response);
      service_busy = 0;
    end
  end

  // Access a register and check the kind of answer: read data, write acknowledge, or an error.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 input bit refused, output logic [31:0] value);
    logic [2:0] expected;

    service_write = write;
    service_address = address;
    service_data = data;
    service_busy = 1;
    wait (!service_busy);
    expected = refused ? 3'b111 : write ? 3'b101 : 3'b100;
    if (service_response[47:45] != expected) begin
      fail($sformatf("%s of register %h with %h answered %h, expected opcode %b", write ? "write" : "read", address,
                     data, service_response, expected));
    end
    value = service_response[31:0];
  endtask

  task automatic compare_counters();
    logic [7:0] address [4] = '{8'h04, 8'h05, 8'h06, 8'h08};
    longint expected [4];
    logic [31:0] value;

    expected = '{quads_accepted, planes_accepted, folds_seen, beats_accepted};
    foreach (address[i]) begin
      register_access(1'b0, address[i], 32'd0, 0, value);
      if (value != expected[i][31:0]) fail($sformatf("counter %h reads %0d, expected %0d", address[i], value, expected[i]));
    end
  endtask

  // Queue a write of CONTROL, opening a change window when it changes CONTROL[2].
  task automatic write_control(input logic [31:0] value);
    logic [31:0] answer;

    if (value[2] != ddy_settled) begin
      if (ddy_window >= 0) fail("bench error: CONTROL[2] written again before the last change showed in STATUS");
      ddy_window = ddy_window_to.size();
      ddy_window_to.push_back(value[2]);
      ddy_window_old_until.push_back(0);
      ddy_window_last_old.push_back(-1);
      ddy_window_first_new.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    end
    if (value[1:0] != tile_code) tile_code_other = value[1:0];
    register_access(1'b1, 8'h01, value, 0, answer);
  endtask

  // Read STATUS and follow the convention that it shows.
  task automatic read_status(output logic [31:0] value);
    longint asked;

    asked = cycle;
    register_access(1'b0, 8'h02, 32'd0, 0, value);
    if (value[31:13] != 19'd0) fail($sformatf("STATUS %h: bits 31 to 13 are not 0", value));
    if (ddy_window >= 0 && value[12] == ddy_window_to[ddy_window]) begin
      ddy_settled = value[12];
      ddy_window = -1;
    end
    else if (ddy_window >= 0) begin
      ddy_window_old_until[ddy_window] = asked;
    end
    else if (value[12] != ddy_settled) begin
      fail($sformatf("STATUS %h shows ddy convention %0d with %0d written and applied", value, value[12], ddy_settled));
    end
    if (!value[1] && value[3:2] != tile_code) begin
      tile_code = value[3:2];
      tile_code_other = value[3:2];
    end
  endtask

  // Poll STATUS until no change is pending and the convention in use is the given one.
  task automatic wait_applied(input logic convention, input int reads, input string what, output logic [31:0] value);
    for (int read = 0; read < reads; read++) begin
      read_status(value);
      if (!value[1] && value[12] == convention) return;
      repeat (10) @(negedge clk);
    end
    fail($sformatf("%s: STATUS %h after %0d reads, expected ddy convention %0d in use and no change pending", what,
                   value, reads, convention));

    // Check the beats that follow against the convention that was written.
    if (ddy_window >= 0) begin
      ddy_settled = ddy_window_to[ddy_window];
      ddy_window = -1;
    end
  endtask

  // An idle of -1 leaves STATUS[0] unchecked.
  task automatic expect_status(input logic [31:0] value, input int idle, input logic pending, input logic [1:0] code,
                               input logic convention, input string what);
    if (idle >= 0 && value[0] != idle[0] || value[1] != pending || value[3:2] != code || value[12] != convention) begin
      fail($sformatf("%s: STATUS %h, expected idle %0d, change pending %b, tile_size code %0d, ddy convention %0d",
                     what, value, idle, pending, code, convention));
    end
  endtask

  // Leave out the triangles before a phase, whose records and quads were never sent.
  task automatic skip_to_phase(input int phase);
    dead_below = plane_triangle(phase_field(phase, 0));
  endtask

  task automatic expect_control(input logic [31:0] expected, input string what);
    logic [31:0] value;

    register_access(1'b0, 8'h01, 32'd0, 0, value);
    if (value != expected) fail($sformatf("%s: CONTROL reads %h, expected %h", what, value, expected));
  endtask

  // Stop the quad sender after the quad that it presents.
  task automatic stop_quads(output int resume_stop);
    @(negedge clk);
    resume_stop = quad_stop;
    quad_stop = quad_presenting ? quad_next + 1 : quad_next;
    while (quad_presenting) @(negedge clk);
  endtask

  // Start another test of a list from a core reset, with the bench's knobs at their defaults.
  task automatic next_test(input string name);
    while (accepted_request >= 0 || slot_words.size() != 0) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    plane_stop = plane_next;
    quad_stop = quad_next;
    core_reset(10);
    while (quad_ready !== 1'b1) @(negedge clk);
    repeat (20) @(negedge clk);
    dead_below = 0;
    port_hold_quad = -1;
    port_stopped = '0;
    stop_after_quad = '{-1, -1, -1, -1};
    port_beat_limit = '{-1, -1, -1, -1};
    ready_percent = '{100, 100, 100, 100};
    ready_hold = '{0, 0, 0, 0};
    ready_hold_left = '{0, 0, 0, 0};
    ddy_beats = '{0, 0};
    ddy_window_quads = '{0, 0};
    foreach (ddy_special[convention, kind]) ddy_special[convention][kind] = 0;
    ddy_negative_w3 = 0;
    ddy_single_beats = 0;
    $display("test %s", name);
  endtask

  // Steps of the register test: a write and the CONTROL and STATUS that follow, or a refused write and the
  // unchanged CONTROL. STATUS is polled until the change shows, the block being idle.
  typedef struct {
    logic [31:0] write;
    bit refused;
    logic [31:0] control;
    logic [1:0] code;
    logic convention;
  } register_step_t;

  task automatic test_ddy_register();
    logic [31:0] value;
    register_step_t steps [] = '{
      '{32'h0000_0005, 0, 32'h0000_0005, 2'd1, 1'b1},
      '{32'hFFFF_FFF9, 0, 32'h0000_0001, 2'd1, 1'b0},
      '{32'hFFFF_FFFE, 0, 32'h0000_0006, 2'd2, 1'b1},
      '{32'h0000_0001, 0, 32'h0000_0001, 2'd1, 1'b0},
      '{32'h0000_0007, 1, 32'h0000_0001, 2'd1, 1'b0},
      '{32'hFFFF_FFFF, 1, 32'h0000_0001, 2'd1, 1'b0},
      '{32'h0000_0005, 0, 32'h0000_0005, 2'd1, 1'b1},
      '{32'h0000_0003, 1, 32'h0000_0005, 2'd1, 1'b1},
      '{32'hFFFF_FFFB, 1, 32'h0000_0005, 2'd1, 1'b1},
      '{32'h0000_0001, 0, 32'h0000_0001, 2'd1, 1'b0}
    };

    ring_background = 1;
    expect_control(32'h0000_0001, "after reset");
    read_status(value);
    expect_status(value, 1, 1'b0, 2'd1, 1'b0, "idle after reset");
    foreach (steps[i]) begin
      string what;

      what = $sformatf("write of %h", steps[i].write);
      if (steps[i].refused) what = {"refused ", what};
      if (steps[i].refused) register_access(1'b1, 8'h01, steps[i].write, 1, value);
      else write_control(steps[i].write);
      expect_control(steps[i].control, what);
      if (steps[i].refused) repeat (100) @(negedge clk);
      else wait_applied(steps[i].convention, 20, what, value);
      read_status(value);
      expect_status(value, 1, 1'b0, steps[i].code, steps[i].convention, what);
    end
  endtask

  // The ports are held, so the block stays busy while the change waits, and quads sent then still flow.
  task automatic pending_change(input int busy_phase, input logic [31:0] control, input string what);
    logic [31:0] value;
    logic [1:0] old_code;
    logic old_convention;
    bit accepted;

    old_code = tile_code;
    old_convention = ddy_settled;
    port_stopped = 4'hF;
    send_held(busy_phase, 4000, accepted);
    if (!accepted) fail($sformatf("%s: quads to keep the block busy not accepted", what));
    write_control(control);
    expect_control(control, what);
    read_status(value);
    expect_status(value, 0, 1'b1, old_code, old_convention, {what, ", block busy"});
    send_held(busy_phase + 1, 4000, accepted);
    if (!accepted) fail($sformatf("%s: quads sent while the change waits were not accepted", what));
    repeat (200) @(negedge clk);
    read_status(value);
    expect_status(value, 0, 1'b1, old_code, old_convention, {what, ", block still busy"});
    port_stopped = 4'h0;
    wait_drained(what);
    repeat (50) @(negedge clk);
    read_status(value);
    expect_status(value, 1, 1'b0, control[1:0], control[2], {what, ", block idle"});
    compare_counters();
  endtask

  task automatic test_ddy_pending();
    load_vectors("tests/cases/ddy_up.hex");
    skip_to_phase(19);
    ring_background = 1;
    pending_change(19, 32'h0000_0005, "CONTROL[2] set while busy");
    pending_change(21, 32'h0000_0002, "CONTROL[2] cleared and tile_size changed while busy");
    $display("pending changes: %0d and %0d beats checked under ddy conventions 0 and 1", ddy_beats[0], ddy_beats[1]);
    if (ddy_beats[0] == 0 || ddy_beats[1] == 0) fail("pending changes: beats of one ddy convention were not seen");
  endtask

  // Switch the convention now and then over traffic with back-pressure on every port. Every other switch is
  // made with the quad sender stopped until STATUS shows the change, the others with quads flowing.
  task automatic switch_under_traffic(input int phase, output int switches);
    logic [31:0] value;
    int resume_stop;
    int reads;
    bit waited;

    ready_percent = '{70, 45, 85, 55};
    ready_hold = '{60, 120, 0, 40};
    start_phase(phase);
    switches = 0;
    while (!phase_drained()) begin
      repeat (150 + random_next() % 600) @(negedge clk);
      if (phase_drained()) break;
      waited = switches % 2 == 1;
      if (waited) stop_quads(resume_stop);
      write_control({29'd0, !ddy_settled, 2'd1});
      reads = 0;
      while (ddy_window >= 0) begin
        read_status(value);
        if (phase_drained() || waited) reads++;
        if (reads > 20) begin
          fail($sformatf("switch %0d: STATUS %h, the change did not apply with the block idle", switches, value));
          ddy_settled = ddy_window_to[ddy_window];
          ddy_window = -1;
        end
      end
      if (waited) quad_stop = resume_stop;
      switches++;
    end
    wait_drained("traffic with switches");
    ready_percent = '{100, 100, 100, 100};
    ready_hold = '{0, 0, 0, 0};
  endtask

  // Send quads first to stop - 1 with the plane records of their triangles and wait until the last is accepted.
  task automatic send_quads(input int first, input int stop, input int timeout, output bit accepted);
    int last_triangle;
    longint start;

    @(negedge clk);
    last_triangle = int'(quad_triangle(stop - 1));
    port_hold_quad = -1;
    plane_next = triangle_plane_first(int'(quad_triangle(first)));
    plane_stop = triangle_plane_first(last_triangle) + triangle_plane_count(last_triangle);
    quad_next = first;
    quad_stop = stop;
    start = cycle;
    accepted = 1;
    while (quad_next < quad_stop || quad_presenting || plane_next < plane_stop || plane_presenting) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        accepted = 0;
        return;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  // Read STATUS while a port holds a beat. The block must read busy and the change still wait.
  task automatic expect_waiting(input int port, input logic convention, input int reads, input string what,
                                output bit waited);
    logic [31:0] value;

    waited = 1;
    for (int read = 0; read < reads && waited; read++) begin
      repeat (10) @(negedge clk);
      read_status(value);
      if (value[0] || !value[1] || value[3:2] != tile_code || value[12] != convention) begin
        expect_status(value, 0, 1'b1, tile_code, convention, what);
        waited = 0;
      end
    end
    if (attr_valid[port] !== 1'b1 || port_beats[port] != port_beat_limit[port]) begin
      fail($sformatf("%s: port %0d no longer holds its beat", what, port));
      waited = 0;
    end
  endtask

  // Hold the last beat of two quads on a port, one for each of its slices, and switch the convention. The
  // held beat keeps the block busy, so the change waits, and the quad sent to each slice meanwhile leaves
  // with the old convention. Once the port is released the change applies, and the next quad for each
  // slice leaves with the new one.
  task automatic held_beat_round(input int round, input int phase, output bit waited);
    logic [31:0] value;
    int port;
    logic old_convention;
    logic target;
    longint total;
    longint start;
    longint held_beats;
    longint window_quads [2];
    int split;
    bit accepted;
    string what;

    port = round % 4;
    old_convention = ddy_settled;
    target = !ddy_settled;
    what = $sformatf("held beat round %0d, last beat held on port %0d", round, port);
    @(negedge clk);
    port_stopped[port] = 1'b1;
    send_held(phase, 2000, accepted);
    if (!accepted) fail($sformatf("held beat round %0d: quads not accepted", round));
    total = phase_beats(phase_field(phase, 2), phase_field(phase, 3));
    write_control({29'd0, target, 2'd1});
    port_beat_limit[port] = port_beats[port] + total - 1;
    port_stopped[port] = 1'b0;
    start = cycle;
    while (!(port_beats[port] == port_beat_limit[port] && attr_valid[port] === 1'b1)) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("held beat round %0d: port %0d took %0d of %0d beats", round, port,
                       port_beats[port] - (port_beat_limit[port] - total + 1), total));
        break;
      end
    end
    repeat (20) @(negedge clk);

    // Only the held beat left
    expect_waiting(port, old_convention, 4, {what, ", nothing else in the block"}, waited);

    // One quad for each slice while the change waits
    window_quads = ddy_window_quads;
    split = phase_field(phase + 1, 2) + 2;
    send_quads(phase_field(phase + 1, 2), split, 2000, accepted);
    if (!accepted) fail($sformatf("held beat round %0d: quads sent while the change waits not accepted", round));
    if (waited) expect_waiting(port, old_convention, 2, {what, ", quads behind it"}, waited);

    // Release, then the change applies
    held_beats = port_beats[port];
    port_beat_limit[port] = -1;
    wait_applied(target, 20, {what, ", port released"}, value);
    if (value[1] || value[12] != target || port_beats[port] <= held_beats) waited = 0;
    if (ddy_window_quads[0] - window_quads[0] != 2 || ddy_window_quads[1] != window_quads[1]) begin
      fail($sformatf("%s: window quads with the old and the new convention %0d and %0d, expected 2 and 0",
                     what, ddy_window_quads[0] - window_quads[0], ddy_window_quads[1] - window_quads[1]));
      waited = 0;
    end

    // One more quad for each slice under the new convention
    send_quads(split, phase_field(phase + 1, 3), 2000, accepted);
    if (!accepted) fail($sformatf("held beat round %0d: quads after the switch not accepted", round));
    wait_drained(what);
  endtask

  task automatic test_ddy_switch();
    int switches;
    int waited_rounds;
    bit waited;

    load_vectors("tests/cases/ddy_up.hex");
    skip_to_phase(2);
    ring_background = 1;
    switch_under_traffic(2, switches);
    $display("switches under traffic: %0d, window quads with the old and the new convention %0d and %0d, beats %0d and %0d",
             switches, ddy_window_quads[0], ddy_window_quads[1], ddy_beats[0], ddy_beats[1]);
    if (switches < 6) fail($sformatf("only %0d switches under traffic", switches));
    if (ddy_beats[0] == 0 || ddy_beats[1] == 0) fail("switches under traffic: beats of one ddy convention were not seen");

    waited_rounds = 0;
    for (int round = 0; round < 8; round++) begin
      held_beat_round(round, 3 + 2 * round, waited);
      waited_rounds += waited;
    end
    $display("switches that waited for a beat held on its port and applied after it left: %0d of 8", waited_rounds);
    if (waited_rounds != 8) begin
      fail($sformatf("the change waited for the held beat and applied after it left in only %0d of 8 rounds",
                     waited_rounds));
    end
    compare_counters();
  endtask

  task automatic test_ddy_values();
    logic [31:0] value;
    string names [4] = '{"+0", "-0", "NaN", "infinity"};

    load_vectors("tests/cases/ddy_up.hex");
    write_control(32'h0000_0005);
    wait_applied(1'b1, 20, "y-up convention while idle", value);
    run_phase(0);
    write_control(32'h0000_0001);
    wait_applied(1'b0, 20, "y-down convention while idle", value);
    run_phase(1);
    for (int convention = 0; convention < 2; convention++) begin
      $display("ddy convention %0d: %0d beats, ddy of +0 %0d, -0 %0d, NaN %0d, infinity %0d", convention,
               ddy_beats[convention], ddy_special[convention][0], ddy_special[convention][1],
               ddy_special[convention][2], ddy_special[convention][3]);
      for (int kind = 0; kind < 4; kind++) begin
        if (ddy_special[convention][kind] == 0) fail($sformatf("no ddy of %s under convention %0d", names[kind], convention));
      end
    end
    $display("y-up convention: %0d beats 0 with bit 191 set, %0d bursts of n = 0", ddy_negative_w3, ddy_single_beats);
    if (ddy_negative_w3 == 0 || ddy_single_beats == 0) fail("y-up convention: no beat 0 with w of pixel 3 negative or no n = 0 burst");
    compare_counters();
  endtask

  // A core reset in mid-traffic with the y-up convention in use, then one while a change waits.
  task automatic test_ddy_reset();
    logic [31:0] value;
    int stop_quad;
    bit cut_found;
    bit accepted;
    longint up_beats;
    longint down_beats;

    load_vectors("tests/cases/mixed.hex");
    ring_background = 1;
    write_control(32'h0000_0005);
    wait_applied(1'b1, 20, "y-up convention before the traffic", value);
    start_phase(0);
    stop_quad = quad_stop;
    repeat (400) @(negedge clk);
    cut_found = 0;
    while (!cut_found) begin
      @(negedge clk);
      for (int receiver = 0; receiver < 8; receiver++) begin
        if (burst_active[receiver] && !burst_broken[receiver] && burst_count[receiver] >= 3 &&
            burst_beat[receiver] == 2) begin
          cut_found = 1;
        end
      end
    end
    burst_was_cut = 0;
    up_beats = ddy_beats[1];
    core_reset_and_resume(8, stop_quad, 0);
    if (!burst_was_cut) fail("the core reset did not cut a burst");
    if (up_beats == 0) fail("no beat under the y-up convention before the core reset");
    expect_control(32'h0000_0001, "after a core reset with CONTROL[2] set");
    read_status(value);
    expect_status(value, -1, 1'b0, 2'd1, 1'b0, "after a core reset with CONTROL[2] set");
    down_beats = ddy_beats[0];
    wait_drained("traffic after the core reset");
    $display("core reset with the y-up convention: %0d beats under it before, %0d under convention 0 after",
             up_beats, ddy_beats[0] - down_beats);
    if (ddy_beats[1] != up_beats) fail("beats under the y-up convention after the core reset");
    if (ddy_beats[0] == down_beats) fail("no beat checked after the core reset");
    compare_counters();

    // Core reset while the change waits for the block to go idle
    load_vectors("tests/cases/ddy_up.hex");
    skip_to_phase(19);
    port_stopped = 4'hF;
    send_held(19, 4000, accepted);
    if (!accepted) fail("quads to keep the block busy not accepted");
    write_control(32'h0000_0005);
    read_status(value);
    expect_status(value, 0, 1'b1, 2'd1, 1'b0, "change waiting before the core reset");
    core_reset(10);
    while (quad_ready !== 1'b1) @(negedge clk);
    port_stopped = 4'h0;
    expect_control(32'h0000_0001, "after a core reset with a change waiting");
    repeat (100) @(negedge clk);
    read_status(value);
    expect_status(value, 1, 1'b0, 2'd1, 1'b0, "after a core reset with a change waiting");
    down_beats = ddy_beats[0];
    up_beats = ddy_beats[1];
    skip_to_phase(20);
    run_phase(20);
    if (ddy_beats[0] == down_beats || ddy_beats[1] != up_beats) begin
      fail("traffic after a core reset with a change waiting did not carry convention 0 alone");
    end
    compare_counters();
  endtask

  // TILE SIZE CHANGE BEHIND A HELD PORT
  // Send a quad of the loaded vectors, again if it was sent before, and wait until it is accepted.
  task automatic send_quad(input int quad, input string what);
    longint start;

    @(negedge clk);
    quad_next = quad;
    quad_stop = quad + 1;
    start = cycle;
    while (quad_next < quad_stop || quad_presenting) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: quad %0d not accepted", what, quad));
        return;
      end
    end
  endtask

  // A one-beat quad waits on its held port while the tile size goes from 16 to 32 pixels, which moves its
  // position to a slice of another port. The same quad is sent again and must leave after the first.
  task automatic test_tile_held_port();
    logic [31:0] value;
    logic [31:0] control;
    logic [63:0] word;
    int quad;
    int triangle;
    int old_slice;
    int new_slice;
    int port;
    longint start;
    longint held_cycle;
    longint release_cycle;

    load_vectors("tests/cases/sustain_n0.hex");

    // First fully covered n = 0 quad of a one-record triangle whose port differs at the two sizes
    quad = -1;
    for (int i = 0; i < quad_count && quad < 0; i++) begin
      word = quad_word(i);
      control = quad_control(i);
      if (quad_triangle(i) != NONE && field_coverage(word) == 4'hF && field_count(word) == 0 &&
          control[17:16] == 2'b00 && triangle_plane_count(int'(quad_triangle(i))) == 1 &&
          triangle_previous(int'(quad_triangle(i))) == NONE &&
          slice_of(field_x(word), field_y(word), 2'd1) % 4 != slice_of(field_x(word), field_y(word), 2'd2) % 4) begin
        quad = i;
      end
    end
    if (quad < 0) begin
      fail("tile_held_port: the vectors hold no quad that changes port with the tile size");
      return;
    end
    word = quad_word(quad);
    triangle = int'(quad_triangle(quad));
    old_slice = slice_of(field_x(word), field_y(word), 2'd1);
    new_slice = slice_of(field_x(word), field_y(word), 2'd2);
    port = old_slice % 4;
    $display("quad %0d at (%0d, %0d): slice %0d on port %0d at tile size 16, slice %0d on port %0d at 32", quad,
             field_x(word), field_y(word), old_slice, port, new_slice, new_slice % 4);
    order_position = {field_y(word), field_x(word)};
    order_ports.delete();
    order_cycles.delete();
    order_watch = 1;

    // First quad, its beat held at its port
    @(negedge clk);
    port_stopped[port] = 1'b1;
    plane_next = triangle_plane_first(triangle);
    plane_stop = plane_next + 1;
    send_quad(quad, "first quad");
    start = cycle;
    while (!(attr_valid[port] === 1'b1 && attr_data[port][25:0] == order_position)) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        fail($sformatf("first quad's beat did not reach port %0d", port));
        order_watch = 0;
        return;
      end
    end
    held_cycle = cycle;
    if (attr_slice[port] !== 1'(old_slice / 4)) fail($sformatf("first quad's beat on port %0d has slice bit %b", port,
                                                                attr_slice[port]));
    repeat (200) @(negedge clk);
    read_status(value);
    expect_status(value, 0, 1'b0, 2'd1, 1'b0, "beat held at its port");

    // Tile size 32 and the second quad while the beat waits
    write_control(32'h0000_0002);
    read_status(value);
    expect_status(value, 0, 1'b1, 2'd1, 1'b0, "tile size 32 written with a beat held");
    send_quad(quad, "second quad");
    repeat (200) @(negedge clk);
    read_status(value);
    expect_status(value, 0, 1'b1, 2'd1, 1'b0, "second quad sent with the first one's beat held");

    // Release
    @(negedge clk);
    release_cycle = cycle;
    port_stopped[port] = 1'b0;
    wait_drained("tile size change behind a held port");
    order_watch = 0;
    repeat (50) @(negedge clk);
    read_status(value);
    expect_status(value, 1, 1'b0, 2'd2, 1'b0, "held port released and drained");

    // Arrival order at the position
    if (order_ports.size() != 2) begin
      fail($sformatf("%0d bursts left at (%0d, %0d), expected 2", order_ports.size(), field_x(word), field_y(word)));
    end
    else if (order_ports[0] != port) begin
      fail($sformatf("pixels at (%0d, %0d) left out of arrival order: the second quad on port %0d at cycle %0d, the first, waiting on port %0d from cycle %0d until its release at cycle %0d, on port %0d at cycle %0d",
                     field_x(word), field_y(word), order_ports[0], order_cycles[0], port, held_cycle, release_cycle,
                     order_ports[1], order_cycles[1]));
    end
    else begin
      $display("pixels at (%0d, %0d): first quad's burst on port %0d at cycle %0d, second on port %0d at cycle %0d",
               field_x(word), field_y(word), order_ports[0], order_cycles[0], order_ports[1], order_cycles[1]);
    end

    // The new size steers the next quad
    send_quad(quad, "third quad");
    wait_drained("quad after the tile size change");
    compare_counters();
  endtask

  // MAIN SEQUENCE
  longint limit_cycles = 400000;

  string tests [$];

  initial begin
    int seed;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_F491 ^ seed;
    end
    void'($value$plusargs("cases=%s", cases_folder));
    $display("test %s, clk period %0.3f ns, ring_clk period %0.2f ns", test_name, period_ns, RING_PERIOD_NS);
`ifndef QAI_DDY_CHECK
    $display("ddy copy assertion: not compiled in this run (QAI_DDY_CHECK not defined)");
`endif
    check_subtract();

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(negedge clk);
    $display("first ready %0d cycles after rst_n rose", first_ready_edge);

    // A comma-separated list runs its tests in turn, each after a core reset.
    tests.push_back("");
    foreach (test_name[i]) begin
      if (test_name[i] == ",") tests.push_back("");
      else tests[tests.size() - 1] = {tests[tests.size() - 1], test_name.substr(i, i)};
    end
    foreach (tests[i]) begin
      if (i > 0) next_test(tests[i]);
      run_test(tests[i]);
    end

`ifdef QAI_DDY_CHECK
    ddy_copy_report();
`endif
    $display("FIGURE cycles %0d", cycle);
    $display("%0d quads, %0d plane records, %0d beats, %0d bursts, %0d folds", quads_accepted, planes_accepted,
             beats_accepted, bursts_seen, folds_seen);
    if (error_count != 0) $display("BENCH FAIL: %0d errors", error_count);
    else $display("BENCH PASS");
    $finish;
  end

  task automatic run_test(input string name);
    case (name)
      "workload": sustained("tests/cases/workload.hex", "quad_attrs_per_kcycle", 0);
      "sustain_n7": sustained("tests/cases/sustain_n7.hex", "quad_attrs_n7_per_kcycle", 0);
      "sustain_n0": sustained("tests/cases/sustain_n0.hex", "quad_attrs_n0_per_kcycle", 0);
      "sender_ahead": sustained("tests/cases/workload.hex", "quad_attrs_sender_ahead_per_kcycle", 1);
      "clustered": sustained("tests/cases/clustered.hex", "quad_attrs_clustered_per_kcycle", 0);
      "folds": test_folds();
      "one_slice": test_one_slice();
      "slot_reuse": begin
        test_slot_reuse();
        test_plane_buffer_hazard();
      end
      "plane_buffer_hazard": test_plane_buffer_hazard();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "short_reset": test_short_reset();
      "registers": test_registers();
      "ddy_register": test_ddy_register();
      "ddy_pending": test_ddy_pending();
      "ddy_switch": test_ddy_switch();
      "ddy_values": test_ddy_values();
      "ddy_reset": test_ddy_reset();
      "tile_held_port": test_tile_held_port();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > limit_cycles) begin
      $display("BENCH FAIL: watchdog at %0d cycles", cycle);
      $finish;
    end
  end

endmodule
