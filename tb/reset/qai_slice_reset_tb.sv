// Four-state reset test of one slice: reset from X, then a reset in mid-traffic.
`timescale 1ns / 1ps
`include "qai_reset_checks.svh"
module qai_slice_reset_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam int SLOTS = 4;
  localparam int QUADS = 24;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         quad_valid = 1'b0;
  logic [63:0]  quad_data = '0;
  logic         quad_credit;
  logic         plane_valid = 1'b0;
  logic [127:0] plane_data = '0;
  logic         beat_valid;
  logic [191:0] beat_data;
  logic         beat_last;
  logic         beat_take = 1'b0;
  logic         retire_valid;
  logic [3:0]   retire_slot;
  logic         reset_done;
  logic         fold_event;
  logic         stall_event;
  logic [3:0]   scan_out;

  qai_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out),
    .quad_valid   (quad_valid),
    .quad_data    (quad_data),
    .quad_credit  (quad_credit),
    .plane_valid  (plane_valid),
    .plane_data   (plane_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_take    (beat_take),
    .retire_valid (retire_valid),
    .retire_slot  (retire_slot),
    .reset_done   (reset_done),
    .fold_event   (fold_event),
    .stall_event  (stall_event)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  int failures = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle++;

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
  // second can fold into the first while it waits.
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
            13'(pair * 3 + generation), 13'(pair)};
  endfunction

  // SENDER AND RECEIVER
  // Both are reset with the slice, as the link rules ask of the senders and receivers.
  int credits = 4;
  int beats_expected = 0;
  int beats_taken = 0;
  int covered_pixels = 0;
  int retired_pixels = 0;
  int beat_in_quad = 0;
  int quads_taken = 0;
  int folds = 0;
  int folded_beats = 0;
  logic [63:0] bursts [$];
  bit take_enable = 1'b0;
  bit sending = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4;
      beat_in_quad <= 0;
    end else begin
      credits <= credits - int'(quad_valid) + int'(quad_credit);
      if (retire_valid)
        retired_pixels <= retired_pixels + 1;
      // A folded quad leaves no burst of its own.
      if (dut.u_window.fold && dut.u_window.head_valid) begin
        folds <= folds + 1;
        folded_beats <= folded_beats + dut.u_window.head_data[48:46] + 1;
        for (int i = 0; i < bursts.size(); i++) begin
          if (bursts[i] == dut.u_window.head_data) begin
            bursts.delete(i);
            break;
          end
        end
      end
      if (beat_valid && beat_take) begin
        beats_taken <= beats_taken + 1;
        if (bursts.size() == 0) begin
          failures++;
          $display("RESET ERROR %0t beat with no quad sent", $time);
        end else begin
          if (beat_last !== (beat_in_quad == bursts[0][48:46])) begin
            failures++;
            $display("RESET ERROR %0t beat %0d of quad %0d has last = %b", $time, beat_in_quad, quads_taken, beat_last);
          end
          if (beat_in_quad == 0 && beat_data[25:0] !== bursts[0][25:0]) begin
            failures++;
            $display("RESET ERROR %0t burst at %h, expected %h", $time, beat_data[25:0], bursts[0][25:0]);
          end
        end
        if (beat_last) begin
          void'(bursts.pop_front());
          quads_taken <= quads_taken + 1;
          beat_in_quad <= 0;
        end else begin
          beat_in_quad <= beat_in_quad + 1;
        end
      end
    end
  end

  // Beats are taken on two cycles of three, so the output stage fills.
  always @(negedge clk)
    beat_take <= take_enable && rst_n && beat_valid && (cycle % 3 != 0);

  task automatic send_planes();
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < 4; index++) begin
        @(negedge clk);
        plane_valid = 1'b1;
        plane_data = plane_record(slot, index);
      end
    end
    @(negedge clk);
    plane_valid = 1'b0;
  endtask

  task automatic send_quads(int generation);
    for (int number = 0; number < QUADS && sending; number++) begin
      logic [63:0] quad;
      @(negedge clk);
      while (credits == 0 && sending)
        @(negedge clk);
      if (!sending)
        break;
      quad = quad_record(number, generation);
      quad_valid = 1'b1;
      quad_data = quad;
      bursts.push_back(quad);
      beats_expected = beats_expected + quad[48:46] + 1;
      covered_pixels += $countones(quad[29:26]);
      @(negedge clk);
      quad_valid = 1'b0;
    end
  endtask

  // CONTROL OUTPUTS
  task automatic check_outputs(bit in_reset);
    `EXPECT_CLEAR(quad_credit)
    `EXPECT_CLEAR(beat_valid)
    `EXPECT_CLEAR(retire_valid)
    `EXPECT_CLEAR(fold_event)
    `EXPECT_CLEAR(stall_event)
    `EXPECT_CLEAR(scan_out)
    `EXPECT_VALUE(reset_done, !in_reset)
  endtask

  // No control output is unknown once the first reset has taken effect.
  bit watch_outputs = 1'b0;

  always @(negedge clk) begin
    if (watch_outputs) begin
      `EXPECT_KNOWN(quad_credit)
      `EXPECT_KNOWN(beat_valid)
      `EXPECT_KNOWN(retire_valid)
      `EXPECT_KNOWN(reset_done)
      `EXPECT_KNOWN(fold_event)
      `EXPECT_KNOWN(stall_event)
      `EXPECT_KNOWN(scan_out)
      if (beat_valid === 1'b1)
        `EXPECT_KNOWN(beat_last)
      if (retire_valid === 1'b1)
        `EXPECT_KNOWN(retire_slot)
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    while (reset_done !== 1'b1)
      @(negedge clk);
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((beats_taken < beats_expected - folded_beats || retired_pixels < covered_pixels) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
  endtask

  // The core reset comes once this many beats have been taken (+reset_after=N).
  int reset_after = 8;

  initial begin
    void'($value$plusargs("reset_after=%d", reset_after));

    // RESET FROM UNKNOWN STATE
    wait_cycles(8);
    check_outputs(1'b1);
    watch_outputs = 1'b1;
    release_reset();
    check_outputs(1'b0);
    `SLICE_CLEAR(dut)
    $display("RESET first reset checked at %0t, %0d errors", $time, failures);

    // TRAFFIC
    take_enable = 1'b1;
    sending = 1'b1;
    send_planes();
    fork
      send_quads(1);
      begin
        // Reset between two beats of one burst.
        while (!(beats_taken >= reset_after && beat_in_quad != 0 && !beat_take))
          @(negedge clk);
        sending = 1'b0;
        rst_n = 1'b0;
        quad_valid = 1'b0;
        plane_valid = 1'b0;
        take_enable = 1'b0;
      end
    join
    $display("RESET core reset at %0t after %0d of %0d beats, %0d entries waiting and %0d in flight", $time,
             beats_taken, beats_expected - folded_beats, $countones(dut.u_window.waiting_q),
             $countones(dut.u_window.in_flight_q));
    bursts.delete();
    beats_expected = 0;
    folded_beats = 0;
    folds = 0;
    beats_taken = 0;
    covered_pixels = 0;
    retired_pixels = 0;
    wait_cycles(3);
    check_outputs(1'b1);

    // STATE AFTER THE MID-TRAFFIC RESET
    release_reset();
    check_outputs(1'b0);
    `SLICE_CLEAR(dut)
    $display("RESET second reset checked at %0t, %0d errors", $time, failures);

    // TRAFFIC AFTER THE RESET
    take_enable = 1'b1;
    sending = 1'b1;
    send_planes();
    send_quads(2);
    drain(5000);
    if (beats_taken != beats_expected - folded_beats || retired_pixels != covered_pixels) begin
      failures++;
      $display("RESET ERROR after the reset %0d of %0d beats and %0d of %0d pixels retired", beats_taken,
               beats_expected - folded_beats, retired_pixels, covered_pixels);
    end
    `SLICE_IDLE(dut)

    if (failures == 0) begin
      $display("RESET PASS qai_slice: %0d beats and %0d folds after the mid-traffic reset", beats_taken, folds);
      $finish;
    end
    $fatal(1, "RESET FAIL qai_slice: %0d errors", failures);
  end

  always @(negedge clk) begin
    if (failures > 40)
      $fatal(1, "RESET FAIL qai_slice: %0d errors, stopped", failures);
  end

  initial begin
    #(CLK_PERIOD * 20000);
    $fatal(1, "RESET FAIL qai_slice: time-out");
  end

endmodule
