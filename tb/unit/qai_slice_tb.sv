// Slice smoke test: planes written, quads issued, every beat and retirement checked.
`timescale 1ns / 1ps
module qai_slice_tb;

  localparam int MAX_QUADS = 1024;
  localparam int MAX_BEATS = 8192;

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
  logic         beat_take;
  logic         retire_valid;
  logic [3:0]   retire_slot;
  logic         reset_done;
  logic         fold_event;
  logic         stall_event;
  logic [3:0]   scan_out;

  qai_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_credit (quad_credit),
    .plane_valid (plane_valid),
    .plane_data  (plane_data),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_take   (beat_take),
    .retire_valid(retire_valid),
    .retire_slot (retire_slot),
    .reset_done  (reset_done),
    .fold_event  (fold_event),
    .stall_event (stall_event)
  );

  always #0.625 clk = ~clk;

  // CASE
  logic [127:0] planes [128];
  int           plane_count;
  logic [63:0]  quads [MAX_QUADS];
  logic [191:0] expected [MAX_BEATS];
  int           quad_count;
  int           beat_total;
  bit           check_values;
  int           take_percent;

  // Without a case file the bench makes its own quads and checks framing only.
  task automatic make_case();
    plane_count = 32;
    for (int slot = 0; slot < 4; slot++)
      for (int index = 0; index < 8; index++)
        planes[slot*8 + index] = {23'd0, 2'(index % 3), 3'(index), 4'(slot), $urandom(), $urandom(), $urandom()};
    quad_count = 40;
    for (int q = 0; q < quad_count; q++) begin
      logic [3:0] coverage;
      coverage = 4'($urandom_range(1, 15));
      quads[q] = {15'($urandom()), 3'($urandom_range(0, 7)), 4'($urandom_range(0, 3)), 4'($urandom_range(0, 3)),
                  4'($urandom_range(0, 3)), 4'($urandom_range(0, 3)), coverage, 13'(q), 13'(q * 3)};
    end
  endtask

  // HELPER SLOTS
  function automatic logic [63:0] merged(logic [63:0] quad);
    logic [3:0] coverage;
    logic [3:0] helper;
    coverage = quad[29:26];
    helper = quad[33:30];
    for (int p = 3; p >= 0; p--)
      if (coverage[p])
        helper = quad[30 + 4*p +: 4];
    for (int p = 0; p < 4; p++)
      if (!coverage[p])
        quad[30 + 4*p +: 4] = helper;
    return quad;
  endfunction

  // TAKE
  always_ff @(negedge clk)
    beat_take <= beat_valid & ($urandom_range(0, 99) < take_percent);

  // CHECK BEATS
  int errors = 0;
  int beats_seen = 0;
  int quads_done = 0;
  int beat_in_quad = 0;
  int retired [16];
  int covered [16];

  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_take) begin
      logic [63:0] quad;
      int count;
      quad = merged(quads[quads_done]);
      count = quad[48:46];
      if (beat_in_quad == 0 && beat_data[63:0] !== quad) begin
        errors++;
        $display("BENCH ERROR quad %0d descriptor %h, expected %h", quads_done, beat_data[63:0], quad);
      end
      if (beat_last !== (beat_in_quad == count)) begin
        errors++;
        $display("BENCH ERROR quad %0d beat %0d last %b", quads_done, beat_in_quad, beat_last);
      end
      if (check_values && beat_data !== expected[beats_seen]) begin
        errors++;
        $display("BENCH ERROR beat %0d quad %0d pass %0d\n  got      %h\n  expected %h", beats_seen, quads_done,
                 beat_in_quad, beat_data, expected[beats_seen]);
      end
      beats_seen++;
      if (beat_last) begin
        for (int p = 0; p < 4; p++)
          if (quad[26 + p])
            covered[quad[30 + 4*p +: 4]]++;
        quads_done++;
        beat_in_quad = 0;
      end else begin
        beat_in_quad++;
      end
    end
    if (rst_n && retire_valid)
      retired[retire_slot]++;
  end

  // STIMULUS
  int credits = 4;
  int busy_cycles = 0;
  bit started = 1'b0;
  bit abort = 1'b0;

  always @(posedge clk) begin
    if (quad_valid)
      started = 1'b1;
    if (started && quads_done < quad_count)
      busy_cycles++;
  end

  always @(posedge clk) begin
    if (!rst_n)
      credits = 4;
    else begin
      if (quad_valid)
        credits = credits - 1;
      if (quad_credit)
        credits = credits + 1;
    end
  end

  // Inputs change at the falling edge, after the credit count has settled.
  task automatic start_after_reset();
    @(negedge clk);
    rst_n = 1'b1;
    while (!reset_done) @(negedge clk);
    for (int record = 0; record < plane_count; record++) begin
      plane_valid = 1'b1;
      plane_data = planes[record];
      @(negedge clk);
    end
    plane_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic send_quads();
    for (int q = 0; q < quad_count && !abort; q++) begin
      while (credits == 0 && !abort) @(negedge clk);
      if (abort)
        break;
      quad_valid = 1'b1;
      quad_data = quads[q];
      @(negedge clk);
      quad_valid = 1'b0;
    end
  endtask

  // A core reset in mid-traffic must leave no beat, quad or retirement behind, so the whole case
  // runs again from the start after it.
  task automatic reset_in_traffic(int after_quads);
    fork
      send_quads();
      begin
        while (quads_done < after_quads) @(negedge clk);
        repeat ($urandom_range(0, 5)) @(negedge clk);
        abort = 1'b1;
      end
    join
    rst_n = 1'b0;
    quad_valid = 1'b0;
    repeat (8) @(negedge clk);
    $display("reset after %0d quads, %0d beats", quads_done, beats_seen);
    quads_done = 0;
    beats_seen = 0;
    beat_in_quad = 0;
    for (int slot = 0; slot < 16; slot++) begin
      retired[slot] = 0;
      covered[slot] = 0;
    end
    abort = 1'b0;
  endtask

  initial begin
    string case_file;
    string expect_file;
    int reset_after;
    int cycles;

    take_percent = 100;
    void'($value$plusargs("take=%d", take_percent));
    if ($value$plusargs("case=%s", case_file)) begin
      $readmemh({case_file, ".planes"}, planes);
      $readmemh({case_file, ".quads"}, quads);
      if (!$value$plusargs("planes=%d", plane_count) || !$value$plusargs("quads=%d", quad_count))
        $fatal(1, "BENCH FAIL no +planes or +quads");
      check_values = $value$plusargs("expect=%s", expect_file);
      if (check_values)
        $readmemh(expect_file, expected);
    end else begin
      make_case();
    end

    repeat (6) @(negedge clk);
    if ($value$plusargs("reset_after=%d", reset_after)) begin
      start_after_reset();
      reset_in_traffic(reset_after);
    end
    start_after_reset();
    send_quads();

    cycles = 0;
    while (quads_done < quad_count && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);

    if (quads_done != quad_count) begin
      errors++;
      $display("BENCH ERROR %0d of %0d quads finished", quads_done, quad_count);
    end
    for (int slot = 0; slot < 16; slot++)
      if (retired[slot] != covered[slot]) begin
        errors++;
        $display("BENCH ERROR slot %0d retired %0d of %0d pixels", slot, retired[slot], covered[slot]);
      end
    $display("slice smoke: %0d quads, %0d beats in %0d cycles, %0d errors", quads_done, beats_seen, busy_cycles,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
