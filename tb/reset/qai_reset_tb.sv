// Four-state reset test of the top: power-up in several reset orders, and resets in mid-traffic and during ring accesses.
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
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock starts a third of a period late, so its edges never meet the core's.
  // +ring_phase_ps=N puts its first rising edge N ps after time 0 instead. A phase that is a
  // multiple of 625 ps puts its edges on the core's and is refused. Both clocks run at 100 MHz
  // in shift.
  localparam real SHIFT_PERIOD = 10.0;

  bit shift_clock = $test$plusargs("sequence=shift");
  int ring_phase_ps = 0;

  always #((shift_clock ? SHIFT_PERIOD : CLK_PERIOD) / 2) clk = ~clk;

  initial begin
    if ($value$plusargs("ring_phase_ps=%d", ring_phase_ps)) begin
      if (ring_phase_ps <= 0 || ring_phase_ps > 10000 || ring_phase_ps % 625 == 0)
        $fatal(1, "RESET FAIL qai_top: +ring_phase_ps=%0d is not in 1 to 10000 or meets a clk edge", ring_phase_ps);
      #(ring_phase_ps / 1000.0);
      ring_clk = 1'b1;
    end else begin
      #(RING_PERIOD / 3);
    end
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
  bit watch_ring = 1'b0;

  always @(negedge clk) begin
    if (watch_outputs) begin
      `EXPECT_KNOWN(quad_ready)
      `EXPECT_KNOWN(plane_ready)
      `EXPECT_KNOWN(attr_valid)
      `EXPECT_KNOWN(attr_last)
      `EXPECT_KNOWN(attr_slice)
      `EXPECT_KNOWN(scan_out)
    end
    if (watch_ring) begin
      `EXPECT_KNOWN(ring_out_valid)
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

  // A core that sees the ring reset (QAI_RING_RESET_CORE) raises the acknowledge from the second clk
  // edge after ring_rst_n falls to the second after it rises, with no access and no data, while the
  // node is in reset and captures nothing. An acknowledge that rises then is not checked until it
  // falls. The core's synchronizer is modelled here from the pin, so that a netlist needs no name of it.
  bit          ack_held = 1'b0;
`ifdef QAI_RING_RESET_CORE
  logic [1:0]  ring_reset_seen;
  logic        ring_reset_seen_before;

  always @(posedge clk)
    ring_reset_seen <= {ring_reset_seen[0], ring_rst_n};
`endif

  always @(negedge clk) begin
`ifdef QAI_RING_RESET_CORE
    if (dut.u_regs.access_ack !== 1'b1)
      ack_held = 1'b0;
    else if (ack_before !== 1'b1 && (ring_reset_seen[1] === 1'b0 || ring_reset_seen_before === 1'b0))
      ack_held = 1'b1;
    ring_reset_seen_before = ring_reset_seen[1];
`endif
    if (watch_outputs && dut.u_regs.access_ack === 1'b1 && !ack_held) begin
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

  // ACCESS STARTS
  // An access starts where access_ack rises. A change from 0 to X or from X to 1 is counted as an
  // unknown start. A core that sees the ring reset also raises the acknowledge to hold off the
  // node's request, with no access, so a rise counts only where the start condition of u_regs
  // (request synchronized, acknowledge low, out of reset) was not known to be false the cycle
  // before. Nothing is counted in shift, where these registers only shift.
  localparam int CORE_RESET_DEPTH = 5;   // two synchronizer stages, level 1, level 2 and rst_n_q

  int   starts = 0;
  logic ack_seen = 1'bx;
  logic start_seen = 1'bx;

  // The window counts the starts after a core reset has taken effect. It opens once rst_n has been
  // low for the depth of the reset path and rst_n_q of u_regs is seen 0. An access started before
  // that is cleared by the reset and is not counted. The depth matters from a deposited or scanned
  // state, which can hold a 0 anywhere in the path ahead of the pin's.
  bit window_armed = 1'b1;
  bit window_open = 1'b0;
  int window_starts = 0;
  int pin_low_edges = 0;

  always @(posedge clk)
    pin_low_edges = rst_n === 1'b0 ? pin_low_edges + 1 : 0;

  always @(negedge clk) begin
    if (scan_en !== 1'b0) begin
      window_armed = 1'b1;
      window_open = 1'b0;
      window_starts = 0;
      ack_seen = 1'bx;
      start_seen = 1'bx;
    end else begin
      if (start_seen !== 1'b0 && (ack_seen === 1'b0 && dut.u_regs.access_ack !== 1'b0 ||
                                  $isunknown(ack_seen) && dut.u_regs.access_ack === 1'b1)) begin
        starts++;
        if (window_open) begin
          window_starts++;
          $display("RESET access started at %0t after the core reset: access_ack %b to %b", $realtime, ack_seen,
                   dut.u_regs.access_ack);
        end
      end
      if (window_armed && pin_low_edges >= CORE_RESET_DEPTH && dut.u_regs.rst_n_q === 1'b0) begin
        window_armed = 1'b0;
        window_open = 1'b1;
      end
      ack_seen = dut.u_regs.access_ack;
      start_seen = dut.u_regs.u_sync_req.sync_q && !dut.u_regs.access_ack && dut.u_regs.rst_n_q;
    end
  end

  task automatic arm_start_window();
    window_armed = 1'b1;
    window_open = 1'b0;
    window_starts = 0;
  endtask

  // The first window runs from power-up to the first ring request.
  bit powerup_reported = 1'b0;

  task automatic report_powerup_accesses();
    if (powerup_reported)
      return;
    powerup_reported = 1'b1;
    $display("RESET power-up accesses started: %0d", window_starts);
    if (!window_open) begin
      failures++;
      $display("RESET ERROR %0t the core reset did not reach u_regs before the first ring request", $time);
    end else if (window_starts != 0) begin
      failures++;
      $display("RESET ERROR %0t %0d accesses started after the power-up reset, before any ring request", $time,
               window_starts);
    end
    window_open = 1'b0;
  endtask

  final begin
    if (!powerup_reported)
      $display("RESET power-up accesses started: %0d, no ring request sent", window_starts);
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
    `EXPECT_CLEAR(dut.u_steer.ddy_active_q)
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

    `EXPECT_CLEAR(dut.ddy_copy_q)

    `EXPECT_CLEAR(dut.u_port0.entry_valid)
    `EXPECT_CLEAR(dut.u_port1.entry_valid)
    `EXPECT_CLEAR(dut.u_port2.entry_valid)
    `EXPECT_CLEAR(dut.u_port3.entry_valid)
    `EXPECT_CLEAR({dut.u_port0.write_ptr, dut.u_port0.read_ptr, dut.u_port0.credit_return, dut.u_port0.beat_sent})
    `EXPECT_CLEAR({dut.u_port1.write_ptr, dut.u_port1.read_ptr, dut.u_port1.credit_return, dut.u_port1.beat_sent})
    `EXPECT_CLEAR({dut.u_port2.write_ptr, dut.u_port2.read_ptr, dut.u_port2.credit_return, dut.u_port2.beat_sent})
    `EXPECT_CLEAR({dut.u_port3.write_ptr, dut.u_port3.read_ptr, dut.u_port3.credit_return, dut.u_port3.beat_sent})
    `EXPECT_VALUE({dut.u_port0.near_first, dut.u_port0.far_first}, 2'b11)
    `EXPECT_VALUE({dut.u_port1.near_first, dut.u_port1.far_first}, 2'b11)
    `EXPECT_VALUE({dut.u_port2.near_first, dut.u_port2.far_first}, 2'b11)
    `EXPECT_VALUE({dut.u_port3.near_first, dut.u_port3.far_first}, 2'b11)

    `EXPECT_VALUE(dut.u_regs.tile_size_code, 2'd1)
    `EXPECT_CLEAR(dut.u_regs.ddy_up)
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
    report_powerup_accesses();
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

  task automatic ring_write_control(logic [31:0] value);
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_request(RING_WRITE, REG_CONTROL, value);
      ring_wait_response(40);
      if (ring_response[47:45] != RING_BUSY)
        break;
    end
    if (ring_response !== {RING_WRITE_ACK, 5'd12, REG_CONTROL, 32'd0}) begin
      failures++;
      $display("RESET ERROR %0t ring write of CONTROL returned %h", $time, ring_response);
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
    repeat (reset_width(8)) @(posedge clk);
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

  // POWER-UP ORDERS
  // +sequence=NAME applies the first reset in one of these orders. Each reset is held for its
  // shortest width, counted in rising edges of its own clock, unless the order needs it longer.
  //   together     both fall at time 0, rst_n rises first
  //   ring_latest  rst_n low from time 0, ring_rst_n falls where rst_n rises
  //   ring_first   ring_rst_n first, rst_n falls once the node is in reset and rises last
  //   core_first   rst_n first, ring_rst_n falls during it and rises last
  //   shift        random scan shift on both clocks, then together
  // The cases core_before, core_after, ring_mid and both_mid start together and add resets during
  // an access after the first reset. Without +sequence the first reset is the original one.
  string order = "default";
  int    shift_cycles = 2100;     // past the longest scan chain of the layout

  function automatic int order_number(string name);
    case (name)
      "default":     return 0;
      "together":    return 1;
      "ring_latest": return 2;
      "ring_first":  return 3;
      "core_first":  return 4;
      "shift":       return 5;
      "core_before": return 6;
      "core_after":  return 7;
      "ring_mid":    return 8;
      "both_mid":    return 9;
      default:       return -1;
    endcase
  endfunction

  task automatic core_reset_release(int edges);
    repeat (edges) @(posedge clk);
    @(negedge clk);
    check_core_outputs(1'b0);
    watch_outputs = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_release(int edges);
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    `EXPECT_CLEAR(ring_out_valid)
    watch_ring = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // The RTL has no chains, so only a netlist is loaded by the shift.
  task automatic shift_random();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    fork
      repeat (shift_cycles) begin
        @(negedge clk);
        scan_in[34:0] = 35'({$urandom, $urandom});
      end
      forever begin
        @(negedge ring_clk);
        scan_in[35] = 1'($urandom);
      end
    join_any
    disable fork;
    scan_en = 1'b0;
    scan_in = '0;
    shift_clock = 1'b0;
  endtask

  // POWER-UP STATES
  // The directed states name RTL registers, so they stand in a header of their own that only RTL
  // runs include (QAI_RESET_POWERUP). Without +powerup, or with +powerup=x, the run starts from X,
  // and a netlist always does.
  string       powerup = "";
  int unsigned powerup_seed;

`ifdef QAI_RESET_POWERUP
  `include "qai_reset_powerup.svh"
`endif

  task automatic apply_powerup();
    if (powerup == "" || powerup == "x")
      return;
`ifdef QAI_RESET_POWERUP
    deposit_powerup();
`else
    $fatal(1, "RESET FAIL qai_top: +powerup=%s needs the RTL and QAI_RESET_POWERUP", powerup);
`endif
  endtask

  task automatic powerup_resets();
    case (order)
      "ring_latest": begin
        ring_rst_n = 1'b1;
        core_reset_release(8);
        ring_rst_n = 1'b0;
        ring_reset_release(4);
      end
      "ring_first": begin
        rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b0;
        ring_reset_release(1);
        core_reset_release(8);
      end
      "core_first": begin
        ring_rst_n = 1'b1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        ring_rst_n = 1'b0;
        fork
          core_reset_release(4);
          ring_reset_release(4);
        join
      end
      default: begin
        // A directed state is deposited as shift ends, where it stands for the state that the scan
        // load leaves.
        if (order == "shift") begin
          shift_random();
          apply_powerup();
          rst_n = 1'b0;
          ring_rst_n = 1'b0;
        end
        fork
          core_reset_release(8);
          ring_reset_release(4);
        join
      end
    endcase
  endtask

  // RESETS DURING AN ACCESS
  // Each case writes CONTROL from the ring and collects the words that leave the ring. Starts are
  // counted from the request on, and the window counts those after a core reset took effect.
  localparam logic [31:0] CONTROL_WRITE = 32'd5;     // tile size code 1, y-up ddy convention
  localparam logic [2:0]  CONTROL_RESET = 3'b001;

  function automatic logic [2:0] control_value();
    return {dut.u_regs.ddy_up, dut.u_regs.tile_size_code};
  endfunction

  task automatic expect_control(logic [2:0] value, string label);
    if (control_value() !== value) begin
      failures++;
      $display("RESET ERROR %0t %s: CONTROL[2:0] = %b, expected %b", $time, label, control_value(), value);
    end
  endtask

  task automatic expect_starts(int seen, int expected, string label);
    if (seen != expected) begin
      failures++;
      $display("RESET ERROR %0t %s: %0d accesses started, expected %0d", $time, label, seen, expected);
    end
  endtask

  task automatic expect_write_response(int words, string label);
    if (ring_words.size() != words ||
        words != 0 && ring_words[0] !== {RING_WRITE_ACK, 5'd12, REG_CONTROL, 32'd0}) begin
      failures++;
      $display("RESET ERROR %0t %s: %0d ring words, expected %0d, first %h", $time, label, ring_words.size(), words,
               ring_words.size() == 0 ? 48'hx : ring_words[0]);
    end
  endtask

  task automatic start_collecting();
    ring_words.delete();
    ring_word_cycles.delete();
    collect_ring = 1'b1;
  endtask

  task automatic wait_ring_words(int limit, int settle);
    int waited = 0;
    while (ring_words.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    repeat (settle) @(negedge ring_clk);
    collect_ring = 1'b0;
  endtask

  task automatic wait_ack_rise(int limit);
    int waited = 0;
    while (dut.u_regs.access_ack !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Core reset in effect before the node takes the request. The node still sees the core ready,
  // so the access waits in the core for the end of the reset and is performed in the first cycle
  // after it.
  task automatic core_reset_before_access();
    int starts_before;
    int waited = 0;
    int release_cycle = -1;
    int ack_cycle = -1;
    wait_core_ready(100);
    start_collecting();
    starts_before = starts;
    @(negedge clk);
    rst_n = 1'b0;
    while (dut.u_regs.rst_n_q !== 1'b0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    fork
      ring_request(RING_WRITE, REG_CONTROL, CONTROL_WRITE);
      begin
        int held = 0;
        while (dut.u_ring.access_req !== 1'b1 && held < 100) begin
          @(negedge clk);
          held++;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (dut.u_regs.rst_n_q !== 1'b1 && held < 200) begin
          @(negedge clk);
          held++;
        end
        release_cycle = cycle;
        wait_ack_rise(20);
        ack_cycle = cycle;
      end
    join
    wait_ring_words(60, 4);
    expect_write_response(1, "core reset before the core performed a write");
    expect_starts(starts - starts_before, 1, "core reset before the core performed a write");
    if (ack_cycle != release_cycle + 1) begin
      failures++;
      $display("RESET ERROR %0t access_ack rose %0d cycles after u_regs left reset, expected 1", $time,
               ack_cycle - release_cycle);
    end
    expect_control(CONTROL_WRITE[2:0], "core reset before the core performed a write");
    $display("RESET core reset before the core performed a write: access_ack %0d cycle after the reset, %0d errors",
             ack_cycle - release_cycle, failures);
  endtask

  // Core reset once the core has performed the write: the response leaves, the write is not
  // repeated and the reset clears CONTROL.
  task automatic core_reset_after_access(int offset);
    int starts_before;
    wait_core_ready(100);
    start_collecting();
    starts_before = starts;
    fork
      ring_request(RING_WRITE, REG_CONTROL, CONTROL_WRITE);
    join_none
    wait_ack_rise(200);
    repeat (offset) @(negedge clk);
    rst_n = 1'b0;
    core_reset_release(8);
    wait_ring_words(60, 4);
    wait_core_ready(100);
    expect_write_response(1, $sformatf("core reset %0d cycles after a write", offset));
    expect_starts(starts - starts_before, 1, $sformatf("core reset %0d cycles after a write", offset));
    expect_control(CONTROL_RESET, $sformatf("core reset %0d cycles after a write", offset));
    $display("RESET core reset %0d cycles after the core performed a write: %0d errors", offset, failures);
  endtask

  // The ring reset falls between the node's accept and access_req (delay -1), or at the first or
  // second falling ring_clk edge after access_ack rises (delay 0 or 1), before the node takes the
  // acknowledge or while its response waits for a slot. Either way the access is abandoned and no
  // response leaves. A core that sees the ring reset (QAI_RING_RESET_CORE) never starts it in the
  // first case.
  task automatic ring_reset_during_access(int delay);
    int         starts_before;
    int         seen;
    logic [2:0] control_before;
    string      label;
    label = delay < 0 ? "ring reset before the core performed a write" :
                        $sformatf("ring reset %0d ring cycles after the core performed a write", delay);
    wait_core_ready(100);
    control_before = control_value();
    start_collecting();
    starts_before = starts;
    if (delay >= 0) begin
      fork
        ring_request(RING_WRITE, REG_CONTROL, CONTROL_WRITE);
      join_none
      wait_ack_rise(200);
      repeat (delay + 1) @(negedge ring_clk);
    end else begin
      ring_request(RING_WRITE, REG_CONTROL, CONTROL_WRITE);
      `EXPECT_VALUE(dut.u_ring.state, 2'd1)
    end
    ring_rst_n = 1'b0;
    ring_reset_release(4);
    wait_ring_words(8, 0);
    seen = starts - starts_before;
    expect_write_response(0, label);
    if (delay >= 0) begin
      expect_starts(seen, 1, label);
      expect_control(CONTROL_WRITE[2:0], label);
    end else begin
`ifdef QAI_RING_RESET_CORE
      expect_starts(seen, 0, label);
`endif
      if (seen > 1) begin
        failures++;
        $display("RESET ERROR %0t %s: %0d accesses started", $time, label, seen);
      end
      expect_control(seen == 1 ? CONTROL_WRITE[2:0] : control_before, label);
    end
    $display("RESET %s: %0d accesses started, %0d errors", label, seen, failures);
  endtask

  // Both resets at once, as the rule for the order allows. The access is abandoned, no access
  // starts after the core reset took effect, and CONTROL holds its reset value.
  task automatic both_resets_during_access(bit performed);
    int starts_before;
    wait_core_ready(100);
    start_collecting();
    starts_before = starts;
    if (performed) begin
      fork
        ring_request(RING_WRITE, REG_CONTROL, CONTROL_WRITE);
      join_none
      wait_ack_rise(200);
      @(negedge ring_clk);
    end else begin
      ring_request(RING_WRITE, REG_CONTROL, CONTROL_WRITE);
      `EXPECT_VALUE(dut.u_ring.state, 2'd1)
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    arm_start_window();
    fork
      core_reset_release(8);
      ring_reset_release(4);
    join
    wait_ring_words(8, 0);
    wait_core_ready(100);
    if (!window_open) begin
      failures++;
      $display("RESET ERROR %0t both resets during an access: the core reset did not reach u_regs", $time);
    end
    expect_write_response(0, performed ? "both resets after the core performed a write" :
                                         "both resets before the core performed a write");
    expect_starts(window_starts, 0, performed ? "both resets after the core performed a write, after the core reset" :
                                                "both resets before the core performed a write, after the core reset");
    expect_control(CONTROL_RESET, performed ? "both resets after the core performed a write" :
                                              "both resets before the core performed a write");
    $display("RESET both resets %s the core performed a write: %0d accesses started after the core reset, %0d errors",
             performed ? "after" : "before", window_starts, failures);
    window_open = 1'b0;
  endtask

  // The core reset comes once this many beats have been taken (+reset_after=N).
  int reset_after = 24;

  // +core_reset_cycles=N holds rst_n low for exactly N clk edges at every core reset, the first
  // one included. Without it the first reset lasts eight ring cycles and the others keep their widths.
  // +core_reset_after_ring=1 starts the first core reset only once the ring node is in reset, so
  // that the core leaves reset with the ring side known.
  int core_reset_cycles = 0;
  bit core_reset_after_ring = 0;

  function automatic int reset_width(int usual);
    return core_reset_cycles > 0 ? core_reset_cycles : usual;
  endfunction

  initial begin
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("core_reset_after_ring=%d", core_reset_after_ring));
    void'($value$plusargs("sequence=%s", order));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("powerup=%s", powerup));
    if (order_number(order) < 0)
      $fatal(1, "RESET FAIL qai_top: no sequence %s", order);

    // Without +powerup_seed the seed follows the sequence and the ring phase, so that every run of
    // a list draws its own state.
    begin
      int phase;
      phase = 0;
      void'($value$plusargs("ring_phase_ps=%d", phase));
      powerup_seed = 10000 * order_number(order) + phase;
    end
    void'($value$plusargs("powerup_seed=%d", powerup_seed));
    if (order != "shift")
      apply_powerup();

    // RESET FROM UNKNOWN STATE
    // Both resets stay low for eight ring cycles, long enough for either domain's synchronizer,
    // unless the core reset is given its own width.
    if (order != "default") begin
      powerup_resets();
      $display("RESET first reset in the order %s, ring_clk first rising at %0d ps%s", order,
               ring_phase_ps > 0 ? ring_phase_ps : int'(1000 * (RING_PERIOD / 3 + RING_PERIOD / 2)),
               powerup == "" ? "" : $sformatf(", power-up state %s", powerup));
    end else if (core_reset_cycles > 0) begin
      if (core_reset_after_ring) begin
        rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);
        @(negedge clk);
        rst_n = 1'b0;
      end
      fork
        begin
          repeat (core_reset_cycles) @(negedge clk);
          check_core_outputs(1'b0);
          watch_outputs = 1'b1;
          rst_n = 1'b1;
        end
        begin
          repeat (8) @(negedge ring_clk);
          `EXPECT_CLEAR(ring_out_valid)
          watch_ring = 1'b1;
          ring_rst_n = 1'b1;
        end
      join
      $display("RESET first core reset %0d clk cycles%s", core_reset_cycles,
               core_reset_after_ring ? ", after the ring node's" : ", with the ring reset");
    end else begin
      repeat (8) @(negedge ring_clk);
      @(negedge clk);
      check_core_outputs(1'b0);
      `EXPECT_CLEAR(ring_out_valid)
      watch_outputs = 1'b1;
      watch_ring = 1'b1;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    wait_core_ready(100);
    check_core_outputs(1'b1);
    check_top_clear();
    check_slices_clear();
    repeat (4) @(negedge ring_clk);
    check_ring_clear();
    $display("RESET first reset checked at %0t, %0d errors", $time, failures);

    // RESETS DURING AN ACCESS
    case (order)
      "core_before": core_reset_before_access();
      "core_after": begin
        core_reset_after_access(0);
        core_reset_after_access(3);
      end
      "ring_mid": begin
        ring_reset_during_access(-1);
        ring_reset_during_access(0);
        ring_reset_during_access(1);
      end
      "both_mid": begin
        both_resets_during_access(1'b0);
        both_resets_during_access(1'b1);
      end
      default: ;
    endcase

    // The y-up ddy convention is taken before the traffic, so that the core reset must clear it.
    ring_write_control(32'd5);
    repeat (20) @(negedge clk);
    `EXPECT_VALUE(dut.u_regs.ddy_up, 1'b1)
    `EXPECT_VALUE(dut.u_steer.ddy_active_q, 1'b1)
    `EXPECT_VALUE(dut.ddy_copy_q, '1)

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
    repeat (reset_width(4)) @(negedge clk);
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
      repeat (reset_width(8)) @(negedge clk);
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
