// Unit testbench of the register ring node and the core-domain registers.
module qai_ring_node_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qai_pkg::*;

  localparam real        CORE_PERIOD = 1.25;
  localparam real        RING_PERIOD = 10.07;   // drifts against clk, so crossings meet every phase
  localparam logic [4:0] NODE = 5'd12;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = 48'd0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  logic        core_ready;
  logic        access_req;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;

  logic        block_idle = 1'b1;
  logic        tile_pending = 1'b0;
  logic [1:0]  tile_active = 2'd2;
  logic        ddy_active = 1'b0;
  logic        slice_rst_q = 1'b0;
  logic [7:0]  slice_reset_done = 8'd0;
  logic        quad_accept = 1'b0;
  logic        plane_accept = 1'b0;
  logic [7:0]  fold_events = 8'd0;
  logic [7:0]  stall_events = 8'd0;
  logic [3:0]  beats_sent = 4'd0;
  logic [1:0]  tile_size_code;
  logic        ddy_up;

  int          errors = 0;
  int          first_busy = 0;
  int          first_data = 0;

  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #0.43;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // DEVICES UNDER TEST
  qai_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_ready     (core_ready),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  qai_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .access_req       (access_req),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .block_idle       (block_idle),
    .tile_pending     (tile_pending),
    .tile_active      (tile_active),
    .ddy_active       (ddy_active),
    .slice_reset_done (slice_reset_done),
    .quad_accept      (quad_accept),
    .plane_accept     (plane_accept),
    .fold_events      (fold_events),
    .stall_events     (stall_events),
    .beats_sent       (beats_sent),
    .tile_size_code   (tile_size_code),
    .ddy_up           (ddy_up),
    .core_ready       (core_ready)
  );

  // SLICE RESET MODEL
  int slice_delay = 1;     // cycles from the end of reset to reset_done
  int slice_count = 0;

  always @(posedge clk) begin
    slice_rst_q <= rst_n;
    if (!slice_rst_q) begin
      slice_count = 0;
    end else if (slice_count < slice_delay) begin
      slice_count++;
    end
    slice_reset_done <= (slice_rst_q && slice_count >= slice_delay) ? 8'hff : 8'h00;
  end

  // RING MONITOR
  logic [47:0] seen [$];
  logic        reset_before = 1'b0;
  logic        in_valid_before = 1'b0;
  logic [47:0] in_data_before = 48'd0;
  int          reset_slots = 0;
  int          reset_busy = 0;

  // In reset the node stays a register stage. A request for it leaves busy, any other word unchanged.
  always @(posedge ring_clk) begin
    logic [47:0] expected;

    if (ring_out_valid) begin
      seen.push_back(ring_out_data);
    end
    if (reset_before) begin
      expected = in_data_before;
      if (in_data_before[44:40] == NODE && in_data_before[47:46] == 2'b00) begin
        expected = {RING_BUSY, NODE, in_data_before[39:32], 32'd0};
        reset_busy += in_valid_before;
      end
      if (ring_out_valid !== in_valid_before || in_valid_before && ring_out_data !== expected) begin
        $error("slot %b %012h in ring reset left as %b %012h", in_valid_before, in_data_before, ring_out_valid,
               ring_out_data);
        errors++;
      end
      reset_slots += in_valid_before;
    end
    reset_before = !ring_rst_n;
    in_valid_before = ring_in_valid;
    in_data_before = ring_in_data;
  end

  // ABANDONED ACKNOWLEDGE CHECKS
  // A new access starts only once the ring side has sampled the acknowledge low, and a
  // response is captured only from an acknowledge that rose after access_req.
  logic [1:0] ack_history = 2'b00;
  logic       ack_low_seen = 1'b0;

  always @(posedge ring_clk) begin
    if (u_ring_node.accept && ack_history[1]) begin
      $error("access started while the acknowledge of an earlier one was high");
      errors++;
    end
    if (u_ring_node.capture && !ack_low_seen) begin
      $error("response captured from the acknowledge of an earlier access");
      errors++;
    end
    ack_history = {ack_history[0], access_ack};
    ack_low_seen = access_req && (ack_low_seen || !u_ring_node.ack_sync);
  end

  // QUALIFIED DATA CHECKS
  logic        held_before = 1'b0;
  logic [40:0] held_value;
  logic        ack_before = 1'b0;
  logic [32:0] result_value;

  always @(posedge clk) begin
    if (held_before && (access_req || access_ack)
        && {access_write, access_addr, access_wdata} != held_value) begin
      $error("request data changed while access_req or access_ack was high");
      errors++;
    end
    if (ack_before && access_ack && {access_error, access_rdata} != result_value) begin
      $error("response data changed while access_ack was high");
      errors++;
    end
    held_before = access_req || access_ack;
    held_value = {access_write, access_addr, access_wdata};
    ack_before = access_ack;
    result_value = {access_error, access_rdata};
  end

  // RING MASTER
  task automatic send_slot(input logic valid, input logic [47:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  function automatic logic is_response(input logic [47:0] word);
    return word[47] && (word[44:40] == NODE);
  endfunction

  // Presents one request, then empty slots until this node answers.
  task automatic access(input logic [2:0] opcode, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [47:0] response);
    int cycles;
    seen.delete();
    send_slot(1'b1, {opcode, NODE, addr, wdata});
    cycles = 0;
    response = 48'd0;
    while (cycles < 100) begin
      send_slot(1'b0, 48'd0);
      while (seen.size() != 0 && !is_response(seen[0])) begin
        void'(seen.pop_front());
      end
      if (seen.size() != 0) begin
        response = seen.pop_front();
        break;
      end
      cycles++;
    end
    if (cycles >= 100) begin
      $error("no response to opcode %0d at address 0x%02h", opcode, addr);
      errors++;
    end
  endtask

  task automatic expect_response(input string name, input logic [47:0] response, input logic [2:0] opcode,
                                 input logic [7:0] addr, input logic [31:0] data);
    if (response != {opcode, NODE, addr, data}) begin
      $error("%s: response %012h, expected %012h", name, response, {opcode, NODE, addr, data});
      errors++;
    end
  endtask

  task automatic read_expect(input string name, input logic [7:0] addr, input logic [31:0] data);
    logic [47:0] response;
    access(RING_READ, addr, 32'd0, response);
    expect_response(name, response, RING_READ_DATA, addr, data);
  endtask

  task automatic write_expect(input string name, input logic [7:0] addr, input logic [31:0] data,
                              input logic refused);
    logic [47:0] response;
    access(RING_WRITE, addr, data, response);
    expect_response(name, response, refused ? RING_ERROR : RING_WRITE_ACK, addr, 32'd0);
  endtask

  // Repeats a read until it is answered with data, and returns the data.
  task automatic read_retry(input logic [7:0] addr, output logic [31:0] data, output int refusals);
    logic [47:0] response;
    refusals = 0;
    data = 32'd0;
    repeat (20) begin
      access(RING_READ, addr, 32'd0, response);
      if (response[47:45] == RING_READ_DATA) begin
        data = response[31:0];
        return;
      end
      refusals++;
    end
    $error("read of 0x%02h refused 20 times", addr);
    errors++;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_events(input logic quad, input logic plane, input logic [7:0] folds,
                              input logic [7:0] stalls, input logic [3:0] beats);
    @(negedge clk);
    quad_accept = quad;
    plane_accept = plane;
    fold_events = folds;
    stall_events = stalls;
    beats_sent = beats;
    @(negedge clk);
    quad_accept = 1'b0;
    plane_accept = 1'b0;
    fold_events = 8'd0;
    stall_events = 8'd0;
    beats_sent = 4'd0;
  endtask

  // SEQUENCE
  initial begin
    logic [47:0] response;
    logic [31:0] data;
    int          refusals;

    repeat (3) @(negedge ring_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);

    // Access in the first ring cycle after the ring reset ends.
    ring_rst_n = 1'b1;
    read_expect("first access after ring reset", REG_ID, ID_VALUE);

    // Registers
    read_expect("reset CONTROL", REG_CONTROL, 32'd1);
    write_expect("write CONTROL", REG_CONTROL, 32'hffff_fff2, 1'b0);
    if (tile_size_code != 2'd2) begin
      $error("tile_size_code %0d after writing 2", tile_size_code);
      errors++;
    end
    read_expect("read CONTROL", REG_CONTROL, 32'd2);
    write_expect("refused CONTROL code", REG_CONTROL, 32'd3, 1'b1);
    read_expect("CONTROL after refusal", REG_CONTROL, 32'd2);
    read_expect("STATUS", REG_STATUS, 32'h0000_0ff9);

    // ddy convention: STATUS[1] while CONTROL[2] differs from the convention in use
    write_expect("write CONTROL[2]", REG_CONTROL, 32'hffff_fffe, 1'b0);
    if (ddy_up !== 1'b1) begin
      $error("ddy_up %b after writing CONTROL[2]", ddy_up);
      errors++;
    end
    read_expect("CONTROL with bit 2", REG_CONTROL, 32'd6);
    read_expect("STATUS with the y-up convention waiting", REG_STATUS, 32'h0000_0ffb);
    @(negedge clk) ddy_active = 1'b1;
    read_expect("STATUS with the y-up convention in use", REG_STATUS, 32'h0000_1ff9);
    write_expect("refused CONTROL code with bit 2 clear", REG_CONTROL, 32'd3, 1'b1);
    read_expect("CONTROL after refusal with bit 2 clear", REG_CONTROL, 32'd6);
    write_expect("clear CONTROL[2]", REG_CONTROL, 32'hffff_fffa, 1'b0);
    read_expect("CONTROL after clearing bit 2", REG_CONTROL, 32'd2);
    read_expect("STATUS with the y-down convention waiting", REG_STATUS, 32'h0000_1ffb);
    @(negedge clk) ddy_active = 1'b0;
    write_expect("refused CONTROL code with bit 2 set", REG_CONTROL, 32'd7, 1'b1);
    read_expect("CONTROL after refusal with bit 2 set", REG_CONTROL, 32'd2);
    read_expect("STATUS after the ddy changes", REG_STATUS, 32'h0000_0ff9);
    read_expect("COUNTER_CLEAR reads 0", REG_COUNTER_CLEAR, 32'd0);
    access(RING_READ, 8'h09, 32'd0, response);
    expect_response("unmapped read", response, RING_ERROR, 8'h09, 32'd0);
    access(RING_READ, 8'hff, 32'd0, response);
    expect_response("unmapped read", response, RING_ERROR, 8'hff, 32'd0);
    write_expect("unmapped write", 8'h80, 32'd1, 1'b1);
    write_expect("write to ID", REG_ID, 32'd0, 1'b1);
    write_expect("write to STATUS", REG_STATUS, 32'd0, 1'b1);
    write_expect("write to BEATS", REG_BEATS, 32'd0, 1'b1);
    read_expect("ID after writes", REG_ID, ID_VALUE);

    // Counters
    repeat (5) pulse_events(1'b1, 1'b0, 8'h00, 8'h00, 4'h0);
    repeat (3) pulse_events(1'b0, 1'b1, 8'hff, 8'h81, 4'hf);
    pulse_events(1'b1, 1'b1, 8'h0f, 8'h7e, 4'h5);
    read_expect("QUADS", REG_QUADS, 32'd6);
    read_expect("PLANES", REG_PLANES, 32'd4);
    read_expect("FOLDS", REG_FOLDS, 32'd28);
    read_expect("STALLS", REG_STALLS, 32'd12);
    read_expect("BEATS", REG_BEATS, 32'd14);
    write_expect("COUNTER_CLEAR without bit 0", REG_COUNTER_CLEAR, 32'hffff_fffe, 1'b0);
    read_expect("FOLDS kept", REG_FOLDS, 32'd28);
    write_expect("COUNTER_CLEAR", REG_COUNTER_CLEAR, 32'd1, 1'b0);
    read_expect("QUADS cleared", REG_QUADS, 32'd0);
    read_expect("PLANES cleared", REG_PLANES, 32'd0);
    read_expect("FOLDS cleared", REG_FOLDS, 32'd0);
    read_expect("STALLS cleared", REG_STALLS, 32'd0);
    read_expect("BEATS cleared", REG_BEATS, 32'd0);

    // Words that are not requests for this node pass unchanged.
    seen.delete();
    send_slot(1'b1, {RING_READ, 5'd3, 8'h01, 32'h1234_5678});
    send_slot(1'b1, {3'b010, NODE, 8'h02, 32'h0bad_cafe});
    send_slot(1'b1, {RING_READ_DATA, NODE, 8'h00, 32'h5555_aaaa});
    send_slot(1'b1, {3'b011, 5'd31, 8'hff, 32'hffff_ffff});
    repeat (3) send_slot(1'b0, 48'd0);
    if (seen.size() != 4 || seen[0] != {RING_READ, 5'd3, 8'h01, 32'h1234_5678}
        || seen[1] != {3'b010, NODE, 8'h02, 32'h0bad_cafe}
        || seen[2] != {RING_READ_DATA, NODE, 8'h00, 32'h5555_aaaa}
        || seen[3] != {3'b011, 5'd31, 8'hff, 32'hffff_ffff}) begin
      $error("words for other nodes not passed unchanged");
      errors++;
    end

    // A second request while one is pending is answered busy in its own slot.
    seen.delete();
    send_slot(1'b1, {RING_READ, NODE, REG_CONTROL, 32'd0});
    send_slot(1'b1, {RING_WRITE, NODE, REG_CONTROL, 32'd0});
    repeat (2) send_slot(1'b0, 48'd0);
    if (seen.size() != 1 || seen[0] != {RING_BUSY, NODE, REG_CONTROL, 32'd0}) begin
      $error("second request not answered busy in the next slot");
      errors++;
    end
    seen.delete();
    repeat (30) begin
      send_slot(1'b0, 48'd0);
    end
    if (seen.size() != 1 || seen[0] != {RING_READ_DATA, NODE, REG_CONTROL, 32'd2}) begin
      $error("first request not answered after the busy response");
      errors++;
    end

    // The waiting response takes the slot of the next accepted request.
    seen.delete();
    send_slot(1'b1, {RING_READ, NODE, REG_ID, 32'd0});
    repeat (12) send_slot(1'b1, {RING_READ, 5'd7, 8'h00, 32'd0});
    send_slot(1'b1, {RING_READ, NODE, REG_CONTROL, 32'd0});
    repeat (2) send_slot(1'b0, 48'd0);
    if (seen.size() != 13 || seen[12] != {RING_READ_DATA, NODE, REG_ID, ID_VALUE}) begin
      $error("waiting response not sent in the slot of the next request");
      errors++;
    end
    seen.delete();
    repeat (30) send_slot(1'b0, 48'd0);
    if (seen.size() != 1 || seen[0] != {RING_READ_DATA, NODE, REG_CONTROL, 32'd2}) begin
      $error("request accepted with a waiting response not answered");
      errors++;
    end

    // Error responses while the core is in reset, and from the first cycle after it. CONTROL[2] is set
    // first, and the reset must clear it.
    write_expect("CONTROL[2] before a core reset", REG_CONTROL, 32'd6, 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) send_slot(1'b0, 48'd0);
    access(RING_READ, REG_ID, 32'd0, response);
    expect_response("request in core reset", response, RING_ERROR, REG_ID, 32'd0);
    if (core_ready) begin
      $error("core_ready high in core reset");
      errors++;
    end
    // Slices take 80 cycles (ten ring cycles) to report reset done.
    slice_delay = 80;
    @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    access(RING_READ, REG_ID, 32'd0, response);
    expect_response("first request after core reset", response, RING_ERROR, REG_ID, 32'd0);
    read_retry(REG_CONTROL, data, refusals);
    slice_delay = 1;
    $display("core reset: %0d further requests refused before the first read", refusals);
    if (data != 32'd1 || refusals < 2 || refusals > 8) begin
      $error("after core reset: CONTROL %0d after %0d refusals", data, refusals);
      errors++;
    end

    // Core reset before the core sees the request: the access is done after the reset, and
    // a second request meanwhile is answered busy, not error.
    seen.delete();
    send_slot(1'b1, {RING_WRITE, NODE, REG_CONTROL, 32'd0});
    fork
      core_reset(30);
      begin
        repeat (2) send_slot(1'b0, 48'd0);
        send_slot(1'b1, {RING_READ, NODE, REG_ID, 32'd0});
        repeat (37) send_slot(1'b0, 48'd0);
      end
    join
    if (seen.size() != 2 || seen[0] != {RING_BUSY, NODE, REG_ID, 32'd0}
        || seen[1] != {RING_WRITE_ACK, NODE, REG_CONTROL, 32'd0}) begin
      $error("write held over a core reset: busy and acknowledge expected");
      errors++;
    end
    read_expect("write held over a core reset", REG_CONTROL, 32'd0);

    // Core reset after the acknowledge: the response goes out and the write is not repeated.
    seen.delete();
    send_slot(1'b1, {RING_WRITE, NODE, REG_CONTROL, 32'd2});
    fork
      begin
        @(posedge clk iff access_ack);
        core_reset(6);
      end
      repeat (20) send_slot(1'b0, 48'd0);
    join
    if (seen.size() != 1 || seen[0] != {RING_WRITE_ACK, NODE, REG_CONTROL, 32'd0}) begin
      $error("write acknowledged before a core reset lost its response");
      errors++;
    end
    read_retry(REG_CONTROL, data, refusals);
    if (data != 32'd1) begin
      $error("write repeated after a core reset: CONTROL %0d", data);
      errors++;
    end

    // Ring reset one to four cycles after the request rises, at drifting phases, and a
    // request in the first cycle after each. Both first answers must occur: data and busy.
    for (int i = 0; i < 24; i++) begin
      ring_reset_after_request(i % 4 + 1, REG_CONTROL, (i % 2 == 0) ? 32'd2 : 32'd1);
    end
    $display("ring reset: first request after it answered busy %0d times, with data %0d times",
             first_busy, first_data);
    if (first_busy == 0 || first_data == 0) begin
      $error("ring reset: first request after it not answered both ways");
      errors++;
    end

    // Ring reset with a request in progress and every slot full: requests for this node, words for
    // node 7 and responses that name this node, in turn.
    begin
      logic [47:0] passing [$];
      int          found;

      seen.delete();
      reset_slots = 0;
      send_slot(1'b1, {RING_READ, NODE, REG_ID, 32'd0});
      for (int slot = 0; slot < 9; slot++) begin
        case (slot % 3)
          0: send_slot(1'b1, {RING_WRITE, NODE, REG_CONTROL, 32'd3});
          1: begin
            send_slot(1'b1, {RING_READ, 5'd7, 8'(slot), 32'(slot)});
            passing.push_back(ring_in_data);
          end
          default: begin
            send_slot(1'b1, {RING_READ_DATA, NODE, 8'(slot), 32'hABCD_0000 | 32'(slot)});
            passing.push_back(ring_in_data);
          end
        endcase
        ring_rst_n = !(slot >= 1 && slot < 7);
      end
      send_slot(1'b0, 48'd0);
      repeat (20) send_slot(1'b0, 48'd0);
      found = 0;
      foreach (passing[i]) begin
        foreach (seen[j]) begin
          if (seen[j] == passing[i]) found++;
        end
      end
      $display("ring reset with full slots: %0d slots in reset, %0d requests answered busy, %0d of %0d words passed",
               reset_slots, reset_busy, found, passing.size());
      if (reset_slots != 6 || reset_busy == 0 || found != passing.size()) begin
        $error("ring reset with full slots: %0d slots in reset, %0d busy answers, %0d of %0d words passed", reset_slots,
               reset_busy, found, passing.size());
        errors++;
      end
      read_retry(REG_CONTROL, data, refusals);
    end

    // Ring reset with the request held while the core is in reset.
    seen.delete();
    send_slot(1'b1, {RING_WRITE, NODE, REG_CONTROL, 32'd2});
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) send_slot(1'b0, 48'd0);
    if (!access_req) begin
      $error("request not raised while the core is in reset");
      errors++;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) send_slot(1'b0, 48'd0);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) send_slot(1'b0, 48'd0);
    if (seen.size() != 0) begin
      $error("abandoned request answered");
      errors++;
    end
    read_retry(REG_CONTROL, data, refusals);
    if (data != 32'd1) begin
      $error("request abandoned in core reset was performed: CONTROL %0d", data);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Writes a register, resets the ring side `delay` ring cycles after access_req rises,
  // and reads the register back from the first cycle after the reset. Full slots keep a
  // finished response waiting. The write may or may not take effect, and no response may be
  // seen for it.
  task automatic ring_reset_after_request(input int delay, input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [47:0] response;
    int          refusals;

    read_retry(addr, old_value, refusals);
    seen.delete();
    send_slot(1'b1, {RING_WRITE, NODE, addr, value});
    @(posedge ring_clk);
    #1;
    ring_in_data = {RING_WRITE, 5'd7, addr, value};
    while (!access_req) begin
      @(posedge ring_clk);
      #1;
    end
    repeat (delay) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {RING_READ, NODE, addr, 32'd0};
    response = 48'd0;
    repeat (30) begin
      send_slot(1'b0, 48'd0);
      while (seen.size() != 0 && !is_response(seen[0])) begin
        void'(seen.pop_front());
      end
      if (seen.size() != 0) begin
        response = seen.pop_front();
        break;
      end
    end
    if (response[47:45] == RING_BUSY) begin
      first_busy++;
      read_retry(addr, data, refusals);
    end else begin
      first_data++;
      data = response[31:0];
      if (response[47:45] != RING_READ_DATA) begin
        $error("ring reset %0d: first request answered %012h", delay, response);
        errors++;
      end
    end
    if (data != old_value && data != value) begin
      $error("ring reset %0d: register %0d, neither old %0d nor written %0d", delay, data, old_value, value);
      errors++;
    end
    repeat (20) send_slot(1'b0, 48'd0);
    while (seen.size() != 0) begin
      response = seen.pop_front();
      if (is_response(response)) begin
        $error("ring reset %0d: unexpected word %012h", delay, response);
        errors++;
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
