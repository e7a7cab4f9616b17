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

  // Per-triangle progress of the senders
  int triangle_planes_sent [];
  int triangle_quads_sent [];

  task automatic load_vectors(input string path);
    int total;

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
    triangle_planes_sent = new[triangle_count];
    triangle_quads_sent = new[triangle_count];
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
  int ready_percent [4] = '{100, 100, 100, 100};
  int ready_hold [4] = '{0, 0, 0, 0};
  int ready_hold_left [4] = '{0, 0, 0, 0};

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
      if (data[159:128] != ddx || data[191:160] != ddy) begin
        fail($sformatf("quad (%0d, %0d) attribute %0d: ddx %h ddy %h, expected %h %h", field_x(descriptor),
                       field_y(descriptor), pass, data[159:128], data[191:160], ddx, ddy));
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

  task automatic take_beat(input int port);
    int receiver;

    receiver = port + 4 * int'(attr_slice[port]);
    beats_accepted++;
    if (!burst_active[receiver]) start_burst(receiver, attr_data[port], attr_last[port]);
    else continue_burst(receiver, attr_data[port], attr_last[port]);
  endtask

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

        if (port_stopped[port] || quad_next <= port_hold_quad) begin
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

    $readmemh("tests/cases/fsub.hex", fsub_vectors);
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
    ready_percent = '{100, 100, 100, 100};
    ready_hold = '{0, 0, 0, 0};
    check_counters();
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

  // MAIN SEQUENCE
  longint limit_cycles = 400000;

  initial begin
    int seed;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_F491 ^ seed;
    end
    $display("test %s, clk period %0.3f ns, ring_clk period %0.2f ns", test_name, period_ns, RING_PERIOD_NS);
    check_subtract();

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(negedge clk);
    $display("first ready %0d cycles after rst_n rose", first_ready_edge);

    case (test_name)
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("%0d quads, %0d plane records, %0d beats, %0d bursts, %0d folds", quads_accepted, planes_accepted,
             beats_accepted, bursts_seen, folds_seen);
    if (error_count != 0) $display("BENCH FAIL: %0d errors", error_count);
    else $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > limit_cycles) begin
      $display("BENCH FAIL: watchdog at %0d cycles", cycle);
      $finish;
    end
  end

endmodule
