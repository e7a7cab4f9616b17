// Four-state reset test of the top: reset from X, a core reset in mid-traffic and a ring reset alone.
`timescale 1ns / 1ps
`include "qai_reset_checks.svh"
module qai_reset_tb;

  import qai_pkg::*;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam int SLOTS = 4;
  localparam int QUADS = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         quad_valid = 1'b0;
  logic         quad_ready;
  logic [63:0]  quad_data = '0;
  logic         plane_valid = 1'b0;
  logic         plane_ready;
  logic [127:0] plane_data = '0;
  logic [511:0] tex_in = '0;
  logic [511:0] tex_out;
  logic [3:0]   attr_valid;
  logic [3:0]   attr_ready = '0;
  logic [191:0] attr_data [4];
  logic [3:0]   attr_last;
  logic [3:0]   attr_slice;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [35:0]  scan_out;

  qai_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .plane_valid    (plane_valid),
    .plane_ready    (plane_ready),
    .plane_data     (plane_data),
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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock starts a third of a period late, so its edges never meet the core's.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  int failures = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (failures > 40)
      $fatal(1, "RESET FAIL qai_top: %0d errors, stopped", failures);
  end

  // PLANES AND QUADS
  // Pass 0 is 1/w = x/1024 + y/1024 + 1. Attribute 1 is perspective, 2 linear and 3 flat.
  function automatic logic [127:0] plane_record(int slot, int index);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [1:0]  mode;
    case (index)
      0: begin a = 32'h3A80_0000; b = 32'h3A80_0000; c = 32'h3F80_0000; mode = 2'd0; end
      1: begin a = 32'h3F00_0000; b = 32'h3E80_0000; c = 32'h4000_0000; mode = 2'd0; end
      2: begin a = 32'h3F80_0000; b = 32'h4000_0000; c = 32'h4040_0000; mode = 2'd1; end
      default: begin a = 32'h0000_0000; b = 32'h0000_0000; c = 32'h40E0_0000; mode = 2'd2; end
    endcase
    return {23'd0, mode, 3'(index), 4'(slot), c, b, a};
  endfunction

  // Quads come in pairs at one position with disjoint coverage, the same tag and count, so the
  // second can fold into the first. With 16-pixel tiles a quad column of 8 * pair puts
  // consecutive pairs in the tiles of all eight slices.
  function automatic logic [63:0] quad_record(int number, int generation);
    int         pair;
    logic [3:0] coverage;
    logic [3:0] slot;
    logic [2:0] count;
    pair = number / 2;
    case (pair % 3)
      0: coverage = 4'b0011;
      1: coverage = 4'b0101;
      default: coverage = 4'b1000;
    endcase
    if (number % 2)
      coverage = ~coverage;
    slot = 4'(number % SLOTS);
    count = 3'(pair % 4);
    return {15'(generation * 100 + pair), count, slot, slot, slot, slot, coverage,
            13'(pair / 8 + generation), 13'(pair * 8)};
  endfunction

  // Slice of a quad at the reset tile size of 16 pixels.
  function automatic int slice_of(logic [63:0] quad);
    logic [2:0] column;
    logic [2:0] row;
    column = quad[5:3];
    row = quad[18:16];
    return int'(column ^ {row[0], row[2:1]});
  endfunction

  // RECEIVERS
  // The senders and receivers are reset with rst_n, like those of the shader cluster.
  logic [63:0] bursts [8][$];
  int beat_index [8];
  int beats_expected = 0;
  int beats_taken = 0;
  int folded_beats = 0;
  int folds = 0;
  bit receiving = 1'b0;

  always @(negedge clk)
    attr_ready <= receiving ? 4'(cycle % 3 != 0 ? 4'b1111 : 4'b0101) : 4'b0000;

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (receiving && attr_valid[port] === 1'b1 && attr_ready[port]) begin
        int slice;
        slice = port + 4 * attr_slice[port];
        beats_taken++;
        if (bursts[slice].size() == 0) begin
          failures++;
          $display("RESET ERROR %0t port %0d: beat from u_slice%0d with no quad sent", $time, port, slice);
        end else begin
          if (attr_last[port] !== (beat_index[slice] == bursts[slice][0][48:46])) begin
            failures++;
            $display("RESET ERROR %0t port %0d: beat %0d of u_slice%0d has last = %b", $time, port,
                     beat_index[slice], slice, attr_last[port]);
          end
          if (beat_index[slice] == 0 && attr_data[port][25:0] !== bursts[slice][0][25:0]) begin
            failures++;
            $display("RESET ERROR %0t port %0d: burst at %h, expected %h", $time, port, attr_data[port][25:0],
                     bursts[slice][0][25:0]);
          end
        end
        if (attr_last[port] === 1'b1) begin
          if (bursts[slice].size() != 0)
            void'(bursts[slice].pop_front());
          beat_index[slice] = 0;
        end else begin
          beat_index[slice]++;
        end
      end
    end
  end

  // A folded quad leaves no burst of its own.
  `define WATCH_FOLDS(number) \
    always @(posedge clk) begin \
      if (receiving && dut.u_slice``number.u_window.fold && dut.u_slice``number.u_window.head_valid) begin \
        folds++; \
        folded_beats += dut.u_slice``number.u_window.head_data[48:46] + 1; \
        for (int i = 0; i < bursts[number].size(); i++) begin \
          if (bursts[number][i] == dut.u_slice``number.u_window.head_data) begin \
            bursts[number].delete(i); \
            break; \
          end \
        end \
      end \
    end

  `WATCH_FOLDS(0)
  `WATCH_FOLDS(1)
  `WATCH_FOLDS(2)
  `WATCH_FOLDS(3)
  `WATCH_FOLDS(4)
  `WATCH_FOLDS(5)
  `WATCH_FOLDS(6)
  `WATCH_FOLDS(7)

  function automatic int bursts_open();
    int open;
    open = 0;
    for (int slice = 0; slice < 8; slice++)
      open += bursts[slice].size();
    return open;
  endfunction

  task automatic clear_receivers();
    for (int slice = 0; slice < 8; slice++) begin
      bursts[slice].delete();
      beat_index[slice] = 0;
    end
    beats_expected = 0;
    beats_taken = 0;
    folded_beats = 0;
    folds = 0;
  endtask

  // SENDERS
  bit sending = 1'b0;

  // Valid is raised at the falling edge. Ready is registered, so ready seen high there means
  // the transfer happens at the next rising edge.
  task automatic send_planes();
    for (int slot = 0; slot < SLOTS && sending; slot++) begin
      for (int index = 0; index < 4 && sending; index++) begin
        @(negedge clk);
        plane_valid = 1'b1;
        plane_data = plane_record(slot, index);
        while (plane_ready !== 1'b1 && sending)
          @(negedge clk);
      end
    end
    @(negedge clk);
    plane_valid = 1'b0;
  endtask

  task automatic send_quads(int generation);
    for (int number = 0; number < QUADS && sending; number++) begin
      logic [63:0] quad;
      quad = quad_record(number, generation);
      @(negedge clk);
      quad_valid = 1'b1;
      quad_data = quad;
      while (quad_ready !== 1'b1 && sending)
        @(negedge clk);
      if (!sending)
        break;
      bursts[slice_of(quad)].push_back(quad);
      beats_expected += quad[48:46] + 1;
    end
    @(negedge clk);
    quad_valid = 1'b0;
  endtask

  // CONTROL OUTPUTS
  task automatic check_core_outputs(bit ready);
    `EXPECT_VALUE(quad_ready, ready)
    `EXPECT_VALUE(plane_ready, ready)
    `EXPECT_CLEAR(attr_valid)
    `EXPECT_CLEAR(attr_last)
    `EXPECT_CLEAR(attr_slice)
    `EXPECT_CLEAR(scan_out)
  endtask

  bit watch_outputs = 1'b0;

  always @(negedge clk) begin
    if (watch_outputs) begin
      `EXPECT_KNOWN(quad_ready)
      `EXPECT_KNOWN(plane_ready)
      `EXPECT_KNOWN(attr_valid)
      `EXPECT_KNOWN(attr_last)
      `EXPECT_KNOWN(attr_slice)
      `EXPECT_KNOWN(ring_out_valid)
      `EXPECT_KNOWN(scan_out)
    end
  end

  // No link is open and no beat leaves while the core domain is in reset. The check starts one
  // edge after the first level-3 register goes low, since the outputs take the reset at that edge.
  logic [19:0] level3;
  bit          level3_low_before = 1'b1;

  assign level3 = {dut.u_steer.rst_n_q, dut.u_tracker.rst_n_q, dut.u_bcast.rst_n_q, dut.u_regs.rst_n_q,
                   dut.u_arb0.rst_n_q, dut.u_arb1.rst_n_q, dut.u_arb2.rst_n_q, dut.u_arb3.rst_n_q,
                   dut.u_port0.rst_n_q, dut.u_port1.rst_n_q, dut.u_port2.rst_n_q, dut.u_port3.rst_n_q,
                   dut.u_slice0.rst_q, dut.u_slice1.rst_q, dut.u_slice2.rst_q, dut.u_slice3.rst_q,
                   dut.u_slice4.rst_q, dut.u_slice5.rst_q, dut.u_slice6.rst_q, dut.u_slice7.rst_q};

  always @(negedge clk) begin
    if (watch_outputs && level3_low_before) begin
      `EXPECT_CLEAR(quad_ready)
      `EXPECT_CLEAR(plane_ready)
      `EXPECT_CLEAR(attr_valid)
    end
    level3_low_before = level3 !== '1;
  end

  // Every level-3 register of the core domain leaves reset at the same edge.
  always @(negedge clk) begin
    if (watch_outputs && level3 !== '0 && level3 !== '1) begin
      failures++;
      $display("RESET ERROR %0t level-3 resets differ: %b", $time, level3);
    end
  end

  // REGISTER ACKNOWLEDGE
  // The ring side captures access_rdata and access_error some ring cycles after access_ack rises, so both
  // must hold, and be known, for as long as the acknowledge is high, core reset or not.
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before;
  logic        error_before;

  always @(negedge clk) begin
    if (watch_outputs && dut.u_regs.access_ack === 1'b1) begin
      if ($isunknown({dut.u_regs.access_rdata, dut.u_regs.access_error}) ||
          ack_before === 1'b1 && {dut.u_regs.access_rdata, dut.u_regs.access_error} !== {rdata_before, error_before}) begin
        failures++;
        $display("RESET ERROR %0t access_rdata %h access_error %b with access_ack high, before %h %b", $time,
                 dut.u_regs.access_rdata, dut.u_regs.access_error, rdata_before, error_before);
      end
    end
    ack_before = dut.u_regs.access_ack;
    rdata_before = dut.u_regs.access_rdata;
    error_before = dut.u_regs.access_error;
  end

  // TOP UNITS
  task automatic check_top_clear();
    `EXPECT_VALUE(dut.u_reset_tree.level1_q, 1'b1)
    `EXPECT_VALUE(dut.u_reset_tree.slice_q, 8'hFF)
    `EXPECT_VALUE(dut.u_reset_tree.north_q, 1'b1)
    `EXPECT_VALUE(dut.u_reset_tree.spine_q, 1'b1)
    `EXPECT_VALUE(dut.u_reset_tree.south_q, 1'b1)

    `EXPECT_VALUE(dut.u_steer.link_enable_q, 1'b1)
    `EXPECT_CLEAR(dut.u_steer.count_q)
    `EXPECT_CLEAR(dut.u_steer.head_q)
    `EXPECT_CLEAR(dut.u_steer.tail_q)
    `EXPECT_CLEAR(dut.u_steer.credit_return_q)
    for (int slice = 0; slice < 8; slice++)
      `EXPECT_VALUE(dut.u_steer.credit_q[slice], 3'd4)
    `EXPECT_CLEAR(dut.u_steer.out_valid_q)
    `EXPECT_CLEAR(dut.u_steer.row_valid_q)
    `EXPECT_VALUE(dut.u_steer.tile_active_q, 2'd1)
    `EXPECT_KNOWN(dut.u_steer.idle_q)
    `EXPECT_CLEAR(dut.u_steer.quad_accept_q)

    `EXPECT_CLEAR(dut.u_tracker.count_q)
    `EXPECT_CLEAR(dut.u_tracker.head_q)
    `EXPECT_CLEAR(dut.u_tracker.tail_q)
    `EXPECT_CLEAR(dut.u_tracker.plane_accept_seq_q)
    `EXPECT_CLEAR(dut.u_tracker.plane_release_seq_q)
    `EXPECT_CLEAR(dut.u_tracker.older_quads_q)
    `EXPECT_CLEAR(dut.u_tracker.retire_valid_q)
    `EXPECT_CLEAR(dut.u_tracker.retire_sum_q)
    `EXPECT_CLEAR(dut.u_tracker.slot_count_q)
    `EXPECT_VALUE(dut.u_tracker.counts_zero_q, 1'b1)
    `EXPECT_CLEAR(dut.u_tracker.plane_accept_q)

    `EXPECT_CLEAR(dut.u_bcast.north_valid_q)
    `EXPECT_CLEAR(dut.u_bcast.row_valid_q)

    `EXPECT_CLEAR(dut.u_arb0.out_valid)
    `EXPECT_CLEAR(dut.u_arb1.out_valid)
    `EXPECT_CLEAR(dut.u_arb2.out_valid)
    `EXPECT_CLEAR(dut.u_arb3.out_valid)
    `EXPECT_VALUE(dut.u_arb0.credit_count, 2'd2)
    `EXPECT_VALUE(dut.u_arb1.credit_count, 2'd2)
    `EXPECT_VALUE(dut.u_arb2.credit_count, 2'd2)
    `EXPECT_VALUE(dut.u_arb3.credit_count, 2'd2)
    `EXPECT_CLEAR(dut.u_arb0.far_turn)
    `EXPECT_CLEAR(dut.u_arb1.far_turn)
    `EXPECT_CLEAR(dut.u_arb2.far_turn)
    `EXPECT_CLEAR(dut.u_arb3.far_turn)

    `EXPECT_CLEAR(dut.u_port0.entry_valid)
    `EXPECT_CLEAR(dut.u_port1.entry_valid)
    `EXPECT_CLEAR(dut.u_port2.entry_valid)
    `EXPECT_CLEAR(dut.u_port3.entry_valid)
    `EXPECT_CLEAR({dut.u_port0.write_ptr, dut.u_port0.read_ptr, dut.u_port0.credit_return, dut.u_port0.beat_sent})
    `EXPECT_CLEAR({dut.u_port1.write_ptr, dut.u_port1.read_ptr, dut.u_port1.credit_return, dut.u_port1.beat_sent})
    `EXPECT_CLEAR({dut.u_port2.write_ptr, dut.u_port2.read_ptr, dut.u_port2.credit_return, dut.u_port2.beat_sent})
    `EXPECT_CLEAR({dut.u_port3.write_ptr, dut.u_port3.read_ptr, dut.u_port3.credit_return, dut.u_port3.beat_sent})

    `EXPECT_VALUE(dut.u_regs.tile_size_code, 2'd1)
    `EXPECT_VALUE(dut.u_regs.core_ready, 1'b1)
    `EXPECT_CLEAR({dut.u_regs.quad_event, dut.u_regs.plane_event, dut.u_regs.fold_event, dut.u_regs.stall_event,
                   dut.u_regs.beat_event})
    `EXPECT_CLEAR({dut.u_regs.quad_count, dut.u_regs.plane_count, dut.u_regs.fold_count, dut.u_regs.stall_count,
                   dut.u_regs.beat_count})
    `EXPECT_KNOWN(dut.u_regs.access_ack)
  endtask

  task automatic check_ring_clear();
    `EXPECT_VALUE(dut.u_ring_reset_sync.stage_q, 2'b11)
    `EXPECT_VALUE(dut.u_ring.state, 2'd0)
    `EXPECT_CLEAR(dut.u_ring.access_req)
    `EXPECT_CLEAR(dut.u_ring.response_waiting)
    `EXPECT_CLEAR(ring_out_valid)
    `EXPECT_KNOWN(dut.u_ring.ack_sync)
    `EXPECT_KNOWN(dut.u_ring.core_ready_sync)
  endtask

  task automatic check_slices_clear();
    `SLICE_CLEAR(dut.u_slice0)
    `SLICE_CLEAR(dut.u_slice1)
    `SLICE_CLEAR(dut.u_slice2)
    `SLICE_CLEAR(dut.u_slice3)
    `SLICE_CLEAR(dut.u_slice4)
    `SLICE_CLEAR(dut.u_slice5)
    `SLICE_CLEAR(dut.u_slice6)
    `SLICE_CLEAR(dut.u_slice7)
  endtask

  task automatic check_drained();
    `SLICE_IDLE(dut.u_slice0)
    `SLICE_IDLE(dut.u_slice1)
    `SLICE_IDLE(dut.u_slice2)
    `SLICE_IDLE(dut.u_slice3)
    `SLICE_IDLE(dut.u_slice4)
    `SLICE_IDLE(dut.u_slice5)
    `SLICE_IDLE(dut.u_slice6)
    `SLICE_IDLE(dut.u_slice7)
    `EXPECT_CLEAR(dut.u_tracker.slot_count_q)
    `EXPECT_CLEAR(dut.u_steer.count_q)
    `EXPECT_CLEAR(dut.u_tracker.count_q)
    `EXPECT_CLEAR(dut.u_port0.entry_valid)
    `EXPECT_CLEAR(dut.u_port1.entry_valid)
    `EXPECT_CLEAR(dut.u_port2.entry_valid)
    `EXPECT_CLEAR(dut.u_port3.entry_valid)
  endtask

  // STEPS
  task automatic wait_core_ready(int limit);
    int waited = 0;
    while (!(quad_ready === 1'b1 && plane_ready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      failures++;
      $display("RESET ERROR %0t links not ready %0d cycles after the reset", $time, limit);
    end
  endtask

  task automatic wait_level3_reset(int limit);
    int waited = 0;
    while (level3 === '1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    while (level3 !== '1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      failures++;
      $display("RESET ERROR %0t no level-3 reset pulse within %0d cycles", $time, limit);
    end
  endtask

  task automatic run_traffic(int generation);
    sending = 1'b1;
    receiving = 1'b1;
    send_planes();
    send_quads(generation);
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((beats_taken < beats_expected - folded_beats || bursts_open() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);
    if (beats_taken != beats_expected - folded_beats || bursts_open() != 0) begin
      failures++;
      $display("RESET ERROR %0t %0d of %0d beats, %0d bursts open", $time, beats_taken,
               beats_expected - folded_beats, bursts_open());
    end
  endtask

  // RING ACCESS
  logic [47:0] ring_response;

  task automatic ring_request(logic [2:0] opcode, logic [7:0] address, logic [31:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {opcode, 5'd12, address, value};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait_response(int limit);
    int waited = 0;
    ring_response = 'x;
    while (waited < limit) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        ring_response = ring_out_data;
        return;
      end
      waited++;
    end
  endtask

  task automatic ring_read_id(string label);
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_request(RING_READ, REG_ID, 32'd0);
      ring_wait_response(40);
      if (ring_response[47:45] != RING_BUSY)
        break;
    end
    if (ring_response !== {RING_READ_DATA, 5'd12, REG_ID, ID_VALUE}) begin
      failures++;
      $display("RESET ERROR %0t %s: ring read of ID returned %h", $time, label, ring_response);
    end
  endtask

  // CORE RESET WHILE THE RING SIDE CAPTURES READ DATA
  // Quads with coverage 0 count in QUADS and leave no burst.
  task automatic send_empty_quads(int count);
    for (int number = 0; number < count; number++) begin
      @(negedge clk);
      quad_valid = 1'b1;
      quad_data = {15'(number), 3'd0, 16'h5555, 4'b0000, 13'(number), 13'(number)};
      @(posedge clk);
      while (quad_ready !== 1'b1)
        @(posedge clk);
    end
    @(negedge clk);
    quad_valid = 1'b0;
  endtask

  // Words leaving the ring, with the clk cycle of the ring edge that sampled them
  bit          collect_ring = 1'b0;
  logic [47:0] ring_words [$];
  int          ring_word_cycles [$];

  always @(negedge ring_clk) begin
    if (collect_ring && ring_out_valid === 1'b1) begin
      ring_words.push_back(ring_out_data);
      ring_word_cycles.push_back(cycle);
    end
  end

  // Read QUADS and assert rst_n for eight clk cycles, the given number of cycles after the core raises
  // access_ack. The counters start from a core reset, so the core reads the quads just sent, and the
  // response must carry exactly that.
  task automatic read_quads_across_reset(int offset, output int window);
    logic [31:0] value;
    int          rise_cycle;
    int          waited;

    wait_core_ready(100);
    send_empty_quads(offset + 3);
    repeat (20) @(negedge clk);
    ring_words.delete();
    ring_word_cycles.delete();
    collect_ring = 1'b1;
    fork
      ring_request(RING_READ, REG_QUADS, 32'd0);
    join_none
    @(posedge dut.u_regs.access_ack);
    #0.1;
    rise_cycle = cycle;
    value = dut.u_regs.access_rdata;
    repeat (offset) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    waited = 0;
    while (ring_words.size() == 0 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    repeat (4) @(negedge ring_clk);
    collect_ring = 1'b0;
    window = ring_words.size() == 0 ? -1 : ring_word_cycles[0] - rise_cycle;
    if (value !== 32'(offset + 3) || ring_words.size() != 1 ||
        ring_words[0] !== {RING_READ_DATA, 5'd12, REG_QUADS, value}) begin
      failures++;
      $display("RESET ERROR %0t core reset %0d cycles after access_ack rose: core read %h, %0d ring words, first %h",
               $time, offset, value, ring_words.size(), ring_words.size() == 0 ? 48'hx : ring_words[0]);
    end
  endtask

  // The core reset comes once this many beats have been taken (+reset_after=N).
  int reset_after = 24;

  initial begin
    void'($value$plusargs("reset_after=%d", reset_after));

    // RESET FROM UNKNOWN STATE
    // Both resets stay low for eight ring cycles, long enough for either domain's synchronizer.
    repeat (8) @(negedge ring_clk);
    @(negedge clk);
    check_core_outputs(1'b0);
    `EXPECT_CLEAR(ring_out_valid)
    watch_outputs = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_ready(100);
    check_core_outputs(1'b1);
    check_top_clear();
    check_slices_clear();
    repeat (4) @(negedge ring_clk);
    check_ring_clear();
    $display("RESET first reset checked at %0t, %0d errors", $time, failures);

    // TRAFFIC AND A CORE RESET BETWEEN TWO BEATS OF A BURST
    fork
      run_traffic(1);
      begin
        bit inside_burst;
        inside_burst = 1'b0;
        while (!(beats_taken >= reset_after && inside_burst)) begin
          @(negedge clk);
          inside_burst = 1'b0;
          for (int slice = 0; slice < 8; slice++)
            inside_burst |= beat_index[slice] != 0;
        end
        sending = 1'b0;
        receiving = 1'b0;
        rst_n = 1'b0;
        quad_valid = 1'b0;
        plane_valid = 1'b0;
      end
    join
    $display("RESET core reset at %0t after %0d of %0d beats, %0d bursts open", $time, beats_taken,
             beats_expected - folded_beats, bursts_open());
    clear_receivers();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // STATE AFTER THE CORE RESET
    // The pin reaches the level-3 registers through the synchronizer and the tree, so the old
    // ready may still be high just after the release.
    wait_level3_reset(20);
    wait_core_ready(100);
    check_core_outputs(1'b1);
    check_top_clear();
    check_slices_clear();
    $display("RESET second reset checked at %0t, %0d errors", $time, failures);

    // TRAFFIC AFTER THE CORE RESET
    run_traffic(2);
    drain(20000);
    check_drained();
    $display("RESET traffic after the core reset: %0d beats, %0d folds, %0d errors", beats_taken, folds, failures);

    // RING RESET ALONE DURING AN ACCESS
    ring_read_id("before the ring reset");
    ring_request(RING_READ, REG_ID, 32'd0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);

    // The node is in reset from the third edge. It answers a request for itself busy and passes
    // any other word.
    ring_in_valid = 1'b1;
    ring_in_data = {RING_READ, 5'd12, REG_ID, 32'd0};
    @(negedge ring_clk);
    `EXPECT_VALUE(ring_out_valid, 1'b1)
    `EXPECT_VALUE(ring_out_data, {RING_BUSY, 5'd12, REG_ID, 32'd0})
    ring_in_data = {RING_WRITE, 5'd3, REG_CONTROL, 32'h0000_1234};
    @(negedge ring_clk);
    `EXPECT_VALUE(ring_out_valid, 1'b1)
    `EXPECT_VALUE(ring_out_data, {RING_WRITE, 5'd3, REG_CONTROL, 32'h0000_1234})
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    check_ring_clear();
    `EXPECT_VALUE(quad_ready, 1'b1)
    ring_read_id("after the ring reset");
    $display("RESET ring reset checked at %0t, %0d errors", $time, failures);

    // CORE RESET AFTER THE ACKNOWLEDGE OF A READ
    begin
      int offsets [12];
      int window;
      int shortest;
      int longest;
      offsets = '{0, 1, 2, 4, 6, 8, 12, 16, 20, 24, 28, 32};
      shortest = 1000;
      longest = 0;
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      foreach (offsets[i]) begin
        read_quads_across_reset(offsets[i], window);
        if (window > longest)
          longest = window;
        if (window < shortest)
          shortest = window;
      end
      $display("RESET core reset after access_ack at 12 offsets up to 32 cycles, responses %0d to %0d cycles after the rise, %0d errors",
               shortest, longest, failures);
    end

    if (failures == 0) begin
      $display("RESET PASS qai_top: %0d beats and %0d folds after the core reset, ring reset alone, core resets after a read",
               beats_taken, folds);
      $finish;
    end
    $fatal(1, "RESET FAIL qai_top: %0d errors", failures);
  end

  initial begin
    #(CLK_PERIOD * 60000);
    $fatal(1, "RESET FAIL qai_top: time-out");
  end

endmodule
