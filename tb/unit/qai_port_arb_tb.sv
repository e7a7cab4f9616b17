// Unit testbench of one attribute port: arbiter, south-band FIFO and output register.
module qai_port_arb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 1.25;
  localparam int  HOLD_BEATS = 2;    // finished beats a slice holds

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_n_q = 1'b0;
  logic         scan_en = 1'b0;

  logic [1:0]   beat_valid;
  logic [191:0] beat_data [2];
  logic [1:0]   beat_last;
  logic [1:0]   beat_take;

  logic         mid_valid;
  logic [191:0] mid_data;
  logic         mid_last;
  logic         mid_slice;
  logic         credit_return;

  logic         attr_valid;
  logic [191:0] attr_data;
  logic         attr_last;
  logic         attr_slice;
  logic         attr_ready = 1'b1;
  logic         beat_sent;

  always #(PERIOD / 2) clk = !clk;

  // DEVICES UNDER TEST
  qai_port_arb u_arb (
    .clk           (clk),
    .rst_n         (rst_n),
    .near_valid    (beat_valid[0]),
    .near_data     (beat_data[0]),
    .near_last     (beat_last[0]),
    .near_take     (beat_take[0]),
    .far_valid     (beat_valid[1]),
    .far_data      (beat_data[1]),
    .far_last      (beat_last[1]),
    .far_take      (beat_take[1]),
    .out_valid     (mid_valid),
    .out_data      (mid_data),
    .out_last      (mid_last),
    .out_slice     (mid_slice),
    .credit_return (credit_return)
  );

  qai_port_fifo u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (mid_valid),
    .in_data       (mid_data),
    .in_last       (mid_last),
    .in_slice      (mid_slice),
    .credit_return (credit_return),
    .attr_valid    (attr_valid),
    .attr_data     (attr_data),
    .attr_last     (attr_last),
    .attr_slice    (attr_slice),
    .attr_ready    (attr_ready),
    .beat_sent     (beat_sent)
  );

  // SLICE MODELS
  // Each slice finishes at most one beat every `gap` cycles and holds up to two.
  // Beat data carries the slice, its sequence number and random bits.
  int           gap [2];
  int           to_make [2];
  int           made [2];
  int           burst_left [2];
  int           wait_cycles [2];
  logic [192:0] held [2][$];
  logic [192:0] expected [2][$];

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  function automatic logic [192:0] new_beat(int slice);
    logic [191:0] data;
    logic         last;
    for (int w = 0; w < 6; w++) begin
      data[w * 32 +: 32] = $urandom;
    end
    data[191:184] = 8'(slice);
    data[183:152] = 32'(made[slice]);
    last = (burst_left[slice] == 0);
    if (last) begin
      burst_left[slice] = $urandom_range(7);
    end else begin
      burst_left[slice] = burst_left[slice] - 1;
    end
    return {last, data};
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n_q) begin
        held[s].delete();
        wait_cycles[s] = 0;
      end else begin
        if (beat_take[s]) begin
          void'(held[s].pop_front());
        end
        if (wait_cycles[s] > 0) begin
          wait_cycles[s]--;
        end
        if (wait_cycles[s] == 0 && made[s] < to_make[s] && held[s].size() < HOLD_BEATS) begin
          logic [192:0] beat;
          beat = new_beat(s);
          held[s].push_back(beat);
          expected[s].push_back(beat);
          made[s]++;
          wait_cycles[s] = gap[s];
        end
      end
      beat_valid[s] <= (held[s].size() != 0);
      if (held[s].size() != 0) begin
        beat_data[s] <= held[s][0][191:0];
        beat_last[s] <= held[s][0][192];
      end
    end
  end

  // PORT MONITOR
  int   received [2];
  int   transfers;
  int   sent_pulses;
  int   errors;
  int   last_pick;
  logic stalled;
  logic [193:0] stalled_beat;

  always @(posedge clk) begin
    if (!rst_n || !rst_n_q) begin
      stalled = 1'b0;
    end else begin
      if (stalled && (!attr_valid || {attr_slice, attr_last, attr_data} != stalled_beat)) begin
        $error("attr_valid or data changed before attr_ready");
        errors++;
      end
      if (attr_valid && attr_ready) begin
        logic [192:0] want;
        int           s;
        s = int'(attr_slice);
        transfers++;
        if (expected[s].size() == 0) begin
          $error("beat from slice %0d not expected", s);
          errors++;
        end else begin
          want = expected[s].pop_front();
          if ({attr_last, attr_data} != want) begin
            $error("slice %0d beat %0d wrong: sequence %0d received, %0d expected", s, received[s], attr_data[183:152], want[183:152]);
            errors++;
          end
        end
        received[s]++;
      end
      stalled = attr_valid && !attr_ready;
      stalled_beat = {attr_slice, attr_last, attr_data};
    end
  end

  always @(posedge clk) begin
    if (rst_n_q && beat_sent) begin
      sent_pulses++;
    end
  end

  // Interleave: when both slices offer a beat, the other slice than last time wins.
  always @(posedge clk) begin
    if (!rst_n_q) begin
      last_pick = -1;
    end else if (beat_take != 2'b00) begin
      if (beat_take == 2'b11) begin
        $error("both slices taken in one cycle");
        errors++;
      end
      if (beat_valid == 2'b11 && last_pick >= 0 && beat_take[last_pick]) begin
        $error("slice %0d taken twice while the other waited", last_pick);
        errors++;
      end
      last_pick = beat_take[1] ? 1 : 0;
    end
    if (rst_n_q && (beat_take & ~beat_valid) != 2'b00) begin
      $error("take without a valid beat");
      errors++;
    end
  end

  // Work conservation: a beat waits only while the arbiter has no credit.
  always @(posedge clk) begin
    if (rst_n_q && beat_valid != 2'b00 && beat_take == 2'b00 && u_arb.credit_count != 2'd0) begin
      $error("beat offered with a credit and not taken");
      errors++;
    end
  end

  // Reset: the port is idle from the second cycle of the internal reset.
  int reset_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles = 0;
    end else begin
      reset_cycles++;
    end
    if (reset_cycles > 2 && (attr_valid || attr_last || attr_slice || mid_valid || beat_take != 2'b00)) begin
      $error("port active in reset");
      errors++;
    end
  end

  // SEQUENCES
  task automatic run_traffic(input int near_beats, input int far_beats, input int near_gap,
                             input int far_gap, output int cycles);
    int start_made [2];
    start_made[0] = made[0];
    start_made[1] = made[1];
    to_make[0] = made[0] + near_beats;
    to_make[1] = made[1] + far_beats;
    gap[0] = near_gap;
    gap[1] = far_gap;
    cycles = 0;
    while ((made[0] < to_make[0] || made[1] < to_make[1]
            || expected[0].size() != 0 || expected[1].size() != 0) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 200000) begin
      $error("traffic did not drain: %0d and %0d beats left", expected[0].size(), expected[1].size());
      errors++;
    end
  endtask

  task automatic check_idle(input string name);
    repeat (6) @(posedge clk);
    if (u_arb.credit_count != 2'd2 || u_fifo.entry_valid != 2'b00 || attr_valid) begin
      $error("%s: port not idle, %0d credits", name, u_arb.credit_count);
      errors++;
    end
    if (sent_pulses != transfers) begin
      $error("%s: %0d beat_sent pulses for %0d beats", name, sent_pulses, transfers);
      errors++;
    end
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk) rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    expected[0].delete();
    expected[1].delete();
    made[0] = 0;
    made[1] = 0;
    to_make[0] = 0;
    to_make[1] = 0;
    @(negedge clk) rst_n = 1'b1;
  endtask

  initial begin
    int cycles;
    int total;

    errors = 0;
    transfers = 0;
    sent_pulses = 0;
    burst_left[0] = 0;
    burst_left[1] = 3;
    to_make[0] = 0;
    to_make[1] = 0;
    made[0] = 0;
    made[1] = 0;
    beat_valid = 2'b00;
    apply_reset(8);

    // Both slices at full rate: single beats interleave at one beat in two cycles.
    run_traffic(400, 400, 4, 4, cycles);
    $display("both slices busy: 800 beats in %0d cycles", cycles);
    if (cycles > 2 * 800 + 40) begin
      $error("both slices busy: port below one beat in two cycles");
      errors++;
    end
    check_idle("both slices busy");

    // One slice idle: the busy slice keeps the port.
    run_traffic(300, 0, 4, 4, cycles);
    $display("far slice idle: 300 beats in %0d cycles", cycles);
    if (cycles > 4 * 300 + 40) begin
      $error("far slice idle: near slice slowed");
      errors++;
    end
    run_traffic(0, 300, 4, 4, cycles);
    $display("near slice idle: 300 beats in %0d cycles", cycles);
    if (cycles > 4 * 300 + 40) begin
      $error("near slice idle: far slice slowed");
      errors++;
    end
    check_idle("one slice idle");

    // Long back-pressure, then random ready.
    fork
      run_traffic(300, 300, 4, 4, cycles);
      begin
        repeat (50) @(posedge clk);
        @(negedge clk) attr_ready = 1'b0;
        repeat (500) @(posedge clk);
        @(negedge clk) attr_ready = 1'b1;
        repeat (100) @(posedge clk);
        while (made[0] < to_make[0] || made[1] < to_make[1]) begin
          @(negedge clk) attr_ready = ($urandom_range(3) != 0);
          @(posedge clk);
        end
        @(negedge clk) attr_ready = 1'b1;
      end
    join
    $display("back-pressure: 600 beats in %0d cycles", cycles);
    check_idle("back-pressure");

    // No credit was lost: full rate again.
    run_traffic(200, 200, 4, 4, cycles);
    $display("after back-pressure: 400 beats in %0d cycles", cycles);
    if (cycles > 2 * 400 + 40) begin
      $error("after back-pressure: port below one beat in two cycles");
      errors++;
    end
    check_idle("after back-pressure");

    // Reset in mid-traffic with ready toggling, then traffic in the first cycle after it.
    to_make[0] = 1000;
    to_make[1] = 1000;
    gap[0] = 4;
    gap[1] = 5;
    @(negedge clk) attr_ready = 1'b0;
    repeat (37) @(posedge clk);
    @(negedge clk) attr_ready = 1'b1;
    repeat (3) @(posedge clk);
    apply_reset(4);
    total = transfers;
    sent_pulses = transfers;
    run_traffic(100, 100, 4, 4, cycles);
    $display("after reset: 200 beats in %0d cycles", cycles);
    if (transfers - total != 200) begin
      $error("after reset: %0d beats instead of 200", transfers - total);
      errors++;
    end
    check_idle("after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 400000);
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
