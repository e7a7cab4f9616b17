// Smoke test of qai_top: reset gating, plane loading, a few quads and beats on every port.
`timescale 1ns/1ps
module top_smoke_tb;

  localparam int N_ATTR = 2;
  localparam logic [31:0] C_BASE = 32'h4000_0000;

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
  logic [3:0]   attr_ready = '1;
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

  always #0.625 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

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

  // COUNTERS
  int errors = 0;
  int beats = 0;
  int bursts = 0;
  int port_beats [4] = '{0, 0, 0, 0};
  int cycle = 0;
  logic seen_ready = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int port = 0; port < 4; port++) begin
      if (attr_valid[port] && attr_ready[port]) begin
        beats = beats + 1;
        port_beats[port] = port_beats[port] + 1;
        if (attr_last[port]) begin
          bursts = bursts + 1;
        end
      end
    end
  end

  // BEAT DATA
  // Records are linear with A = B = 0, so pixel 2 of beat k carries C of record k exactly. C is
  // 2.0 plus 16 * slot + k ulps for tag 1 and plus 256 + k ulps for the reload of slot 0 with tag
  // 2, so a record that overwrote a row still in use shows up here.
  logic [14:0] burst_tag [4][2];
  logic [3:0]  burst_slot [4][2];
  int          burst_beat [4][2];

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rst_n && attr_valid[port] && attr_ready[port]) begin
        automatic int side = attr_slice[port];
        automatic int beat = burst_beat[port][side];
        automatic logic [31:0] expected;
        if (beat == 0) begin
          burst_tag[port][side] = attr_data[port][63:49];
          burst_slot[port][side] = attr_data[port][33:30];
        end else begin
          expected = C_BASE + (burst_tag[port][side] == 15'd2 ? 32'(256 + beat) : 32'(16 * burst_slot[port][side] + beat));
          if (attr_data[port][95:64] !== expected) begin
            $display("ERROR cycle %0d: port %0d beat %0d carries C %0h, expected %0h",
                     cycle, port, beat, attr_data[port][95:64], expected);
            errors++;
          end
        end
        burst_beat[port][side] = attr_last[port] ? 0 : beat + 1;
      end
    end
  end

  // PASSING QUAD
  // The tag 3 quad names only slot 1 and must leave the skid while the reloaded slot 0 records
  // still wait for their slot to empty.
  int pass_leave_cycle = 0;
  int reload_release_cycle = 0;

  always @(posedge clk) begin
    if (dut.u_steer.leave_valid && dut.u_steer.head_data[63:49] == 15'd3 && pass_leave_cycle == 0) begin
      pass_leave_cycle = cycle;
    end
    if (dut.u_tracker.release_valid && dut.u_tracker.release_data[95:64] == C_BASE + 32'd256
        && reload_release_cycle == 0) begin
      reload_release_cycle = cycle;
    end
  end

  // RESET GATING
  // The pin passes the synchronizer and three tree levels, so the output registers are reset at
  // the sixth edge that samples it low. From then on the links must be closed.
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 6 && (quad_ready || plane_ready || attr_valid != '0)) begin
      $display("ERROR cycle %0d: ready or valid high while the core is in reset (%b %b %b)", cycle, quad_ready, plane_ready, attr_valid);
      errors++;
    end
    if ((quad_ready || plane_ready) && dut.slice_reset_done != 8'hff) begin
      $display("ERROR cycle %0d: link open before every slice is out of reset", cycle);
      errors++;
    end
    if (quad_ready && !seen_ready) begin
      seen_ready <= 1'b1;
      $display("links open at cycle %0d", cycle);
    end
  end

  // SENDERS
  task automatic send_plane(input logic [3:0] slot, input logic [2:0] index, input logic [31:0] c_value);
    plane_data <= {23'd0, 2'd1, index, slot, c_value, 32'd0, 32'd0};
    plane_valid <= 1'b1;
    @(posedge clk);
    while (!plane_ready) @(posedge clk);
    plane_valid <= 1'b0;
  endtask

  task automatic send_quad(input logic [12:0] x, input logic [12:0] y, input logic [3:0] coverage,
                           input logic [3:0] slot, input logic [14:0] tag);
    quad_data <= {tag, 3'(N_ATTR), slot, slot, slot, slot, coverage, y, x};
    quad_valid <= 1'b1;
    @(posedge clk);
    while (!quad_ready) @(posedge clk);
    quad_valid <= 1'b0;
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (!dut.block_idle && cycle - start < limit) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // SEQUENCE
  int expected_bursts;
  int expected_beats;

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;

    // links open only after the tree and the slices
    repeat (3) @(posedge clk);
    if (quad_ready || plane_ready) begin
      $display("ERROR: links open three cycles after the reset pin");
      errors++;
    end
    while (!quad_ready) @(posedge clk);

    // two slots with 1/w and two attributes
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index <= N_ATTR; index++) begin
        send_plane(4'(slot), 3'(index), C_BASE + 32'(16 * slot + index));
      end
    end

    // one quad in each of the eight slices at 16-pixel tiles, plus a discarded quad
    expected_bursts = 0;
    for (int tile = 0; tile < 8; tile++) begin
      send_quad(13'(8 * tile), 13'd0, 4'b1111, 4'(tile % 2), 15'd1);
      expected_bursts++;
    end
    send_quad(13'd0, 13'd8, 4'b0000, 4'd0, 15'd1);
    send_quad(13'd1, 13'd8, 4'b0101, 4'd1, 15'd1);
    expected_bursts++;

    // slot 0 reloaded while its pixels are in flight: the records wait for the slot to empty, and
    // a discarded quad and a slot 1 quad behind them pass
    fork
      begin
        for (int index = 0; index <= N_ATTR; index++) begin
          send_plane(4'd0, 3'(index), C_BASE + 32'(256 + index));
        end
      end
      begin
        repeat (2) @(posedge clk);
        send_quad(13'd16, 13'd16, 4'b0000, 4'd0, 15'd2);
        send_quad(13'd24, 13'd16, 4'b0110, 4'd1, 15'd3);
      end
    join
    send_quad(13'd40, 13'd16, 4'b0011, 4'd0, 15'd2);
    send_quad(13'd8, 13'd16, 4'b1000, 4'd0, 15'd2);
    expected_bursts += 3;
    expected_beats = expected_bursts * (N_ATTR + 1);

    wait_drained(2000);
    if (pass_leave_cycle == 0 || reload_release_cycle == 0 || pass_leave_cycle >= reload_release_cycle) begin
      $display("ERROR: slot 1 quad left at cycle %0d, slot 0 reload released at cycle %0d",
               pass_leave_cycle, reload_release_cycle);
      errors++;
    end
    if (bursts != expected_bursts || beats != expected_beats) begin
      $display("ERROR: %0d bursts and %0d beats, expected %0d and %0d", bursts, beats, expected_bursts, expected_beats);
      errors++;
    end
    for (int port = 0; port < 4; port++) begin
      if (port_beats[port] == 0) begin
        $display("ERROR: no beat on port %0d", port);
        errors++;
      end
    end

    // core reset in mid-traffic closes every link
    send_quad(13'd48, 13'd16, 4'b1111, 4'd0, 15'd2);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    repeat (6) @(posedge clk);
    if (quad_ready || plane_ready || attr_valid != '0) begin
      $display("ERROR: link open during core reset");
      errors++;
    end
    rst_n <= 1'b1;
    while (!quad_ready) @(posedge clk);
    if (!dut.block_idle) begin
      repeat (4) @(posedge clk);
    end
    if (dut.u_tracker.counts_zero !== 1'b1) begin
      $display("ERROR: slot counts not cleared by the core reset");
      errors++;
    end

    $display("%0d bursts, %0d beats", bursts, beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
