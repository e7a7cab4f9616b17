// Top level: eight slices, quad steering, slot tracker, plane broadcast, ports, texture pass and ring.
module qai_top
  import qai_pkg::*;
#(
  parameter logic [4:0] RING_NODE = 5'd12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // QUAD LINK
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [63:0]  quad_data,

  // PLANE LINK
  input  logic         plane_valid,
  output logic         plane_ready,
  input  logic [127:0] plane_data,

  // TEXTURE BUS
  input  logic [511:0] tex_in,
  output logic [511:0] tex_out,

  // ATTRIBUTE PORTS
  output logic         attr0_valid,
  input  logic         attr0_ready,
  output logic [191:0] attr0_data,
  output logic         attr0_last,
  output logic         attr0_slice,
  output logic         attr1_valid,
  input  logic         attr1_ready,
  output logic [191:0] attr1_data,
  output logic         attr1_last,
  output logic         attr1_slice,
  output logic         attr2_valid,
  input  logic         attr2_ready,
  output logic [191:0] attr2_data,
  output logic         attr2_last,
  output logic         attr2_slice,
  output logic         attr3_valid,
  input  logic         attr3_ready,
  output logic [191:0] attr3_data,
  output logic         attr3_last,
  output logic         attr3_slice,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // CORE RESET TREE
  logic [7:0] slice_rst_n;
  logic       north_rst_n;
  logic       spine_rst_n;
  logic       south_rst_n;

  qai_reset_tree u_reset_tree (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .slice_rst_n (slice_rst_n),
    .north_rst_n (north_rst_n),
    .spine_rst_n (spine_rst_n),
    .south_rst_n (south_rst_n)
  );

  // RING RESET
  logic ring_rst_sync_n;

  qai_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  // RING RESET SEEN BY THE CORE
  // The ring reset pin also enters the core domain through two clk flip-flops of its own. While
  // it is low the core holds access_ack high (qai_regs), so that the node's request, a power-up
  // value or an abandoned access while the node is in reset, never starts an access. The pin is
  // taken before the ring domain's synchronizer, which reaches the node's registers only at the
  // third ring_clk edge, later than the core can leave a core reset applied with it.
  logic ring_rst_core_n;

  qai_sync u_ring_reset_core (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_core_n)
  );

  // SCAN PORTS OF THE SLICES
  // Slice chains run up to 560 um between a slice and the scan pins, longer than a func cycle
  // allows. Outside shift the slices' scan inputs and these scan outputs are held low, so the
  // long wires carry no path in func mode and the outputs stay quiet.
  logic [31:0] slice_scan_in;
  logic [31:0] slice_scan_out;

  assign slice_scan_in = scan_in[31:0] & {32{scan_en}};
  assign scan_out[31:0] = slice_scan_out & {32{scan_en}};

  // SLICE SIGNALS
  logic [7:0]                 slice_quad_valid;
  logic [7:0][QUAD_W-1:0]     slice_quad_data;
  logic [7:0]                 slice_quad_credit;
  logic [7:0]                 slice_plane_valid;
  logic [7:0][PLANE_W-1:0]    slice_plane_data;
  logic [7:0]                 slice_beat_valid;
  logic [7:0][BEAT_W-1:0]     slice_beat_data;
  logic [7:0]                 slice_beat_last;
  logic [7:0]                 slice_beat_take;
  logic [7:0]                 slice_retire_valid;
  logic [7:0][3:0]            slice_retire_slot;
  logic [7:0]                 slice_reset_done;
  logic [7:0]                 slice_fold_event;
  logic [7:0]                 slice_stall_event;

  // STEERING
  logic        link_enable;
  logic [1:0]  tile_size_code;
  logic        ddy_up;
  logic        block_idle;
  logic        tile_pending;
  logic [1:0]  tile_active;
  logic        ddy_active;
  logic        quad_accept;
  logic [2:0]  plane_seq_next;
  logic [2:0]  plane_release_seq;
  logic [1:0][3:0] pending_slot;
  logic        counts_zero;
  logic        ports_busy;
  logic [1:0]  quad_waiting;
  logic        quad_leave;
  logic        leave_valid;
  logic [3:0]  leave_coverage;
  logic [15:0] leave_slots;

  qai_steer u_steer (
    .clk               (clk),
    .rst_n             (north_rst_n),
    .spine_rst_n       (spine_rst_n),
    .quad_valid        (quad_valid),
    .quad_ready        (quad_ready),
    .quad_data         (quad_data),
    .slice_reset_done  (slice_reset_done),
    .link_enable       (link_enable),
    .tile_size_code    (tile_size_code),
    .ddy_up            (ddy_up),
    .block_idle        (block_idle),
    .tile_pending      (tile_pending),
    .tile_active       (tile_active),
    .ddy_active        (ddy_active),
    .quad_accept       (quad_accept),
    .plane_seq_next    (plane_seq_next),
    .plane_release_seq (plane_release_seq),
    .pending_slot      (pending_slot),
    .counts_zero       (counts_zero),
    .ports_busy        (ports_busy),
    .quad_waiting      (quad_waiting),
    .quad_leave        (quad_leave),
    .leave_valid       (leave_valid),
    .leave_coverage    (leave_coverage),
    .leave_slots       (leave_slots),
    .slice_quad_valid  (slice_quad_valid),
    .slice_quad_data   (slice_quad_data),
    .slice_quad_credit (slice_quad_credit)
  );

  // SLOT TRACKER
  logic               plane_accept;
  logic               release_valid;
  logic [PLANE_W-1:0] release_data;

  qai_slot_tracker u_tracker (
    .clk               (clk),
    .rst_n             (north_rst_n),
    .link_enable       (link_enable),
    .plane_valid       (plane_valid),
    .plane_ready       (plane_ready),
    .plane_data        (plane_data),
    .plane_accept      (plane_accept),
    .quad_waiting      (quad_waiting),
    .quad_leave        (quad_leave),
    .leave_valid       (leave_valid),
    .leave_coverage    (leave_coverage),
    .leave_slots       (leave_slots),
    .plane_seq_next    (plane_seq_next),
    .plane_release_seq (plane_release_seq),
    .pending_slot      (pending_slot),
    .counts_zero       (counts_zero),
    .retire_valid      (slice_retire_valid),
    .retire_slot       (slice_retire_slot),
    .release_valid     (release_valid),
    .release_data      (release_data)
  );

  // PLANE BROADCAST
  qai_plane_bcast u_bcast (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .release_valid     (release_valid),
    .release_data      (release_data),
    .slice_plane_valid (slice_plane_valid),
    .slice_plane_data  (slice_plane_data)
  );

  // BROADCAST AHEAD OF QUADS
  // Records released and not yet at the slice inputs are counted per slot. No quad naming such a
  // slot may reach a slice, because the slice writes a record two edges after its input and reads
  // the first pixel of a quad six or more edges after its own. The broadcast reaches all eight
  // slices at one edge, so slice 0 stands for them.
  logic             check_rst_n_q;
  logic [15:0][1:0] bcast_flight_q;

  always_ff @(posedge clk) begin
    check_rst_n_q <= north_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!check_rst_n_q) begin
      bcast_flight_q <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        bcast_flight_q[slot] <= bcast_flight_q[slot]
                              + {1'b0, release_valid & (release_data[PSLOT_HI:PSLOT_LO] == 4'(slot))}
                              - {1'b0, slice_plane_valid[0] & (slice_plane_data[0][PSLOT_HI:PSLOT_LO] == 4'(slot))};
      end
    end
  end

  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (!check_rst_n_q) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (check_rst_n_q && checks_armed_q == {4{16'hA5C3}}) begin
      assert (slice_plane_valid == '0 || slice_plane_valid == '1);
      for (int slice = 0; slice < 8; slice++) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          assert (!(slice_quad_valid[slice] && slice_quad_data[slice][QCOV_LO + pixel]
                    && bcast_flight_q[slice_quad_data[slice][QSLOT_LO + 4*pixel +: 4]] != 2'd0));
        end
      end
    end
  end

  // SLICES
  qai_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3:0]),
    .scan_out     (slice_scan_out[3:0]),
    .quad_valid   (slice_quad_valid[0]),
    .quad_data    (slice_quad_data[0]),
    .quad_credit  (slice_quad_credit[0]),
    .plane_valid  (slice_plane_valid[0]),
    .plane_data   (slice_plane_data[0]),
    .beat_valid   (slice_beat_valid[0]),
    .beat_data    (slice_beat_data[0]),
    .beat_last    (slice_beat_last[0]),
    .beat_take    (slice_beat_take[0]),
    .retire_valid (slice_retire_valid[0]),
    .retire_slot  (slice_retire_slot[0]),
    .reset_done   (slice_reset_done[0]),
    .fold_event   (slice_fold_event[0]),
    .stall_event  (slice_stall_event[0])
  );

  qai_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[7:4]),
    .scan_out     (slice_scan_out[7:4]),
    .quad_valid   (slice_quad_valid[1]),
    .quad_data    (slice_quad_data[1]),
    .quad_credit  (slice_quad_credit[1]),
    .plane_valid  (slice_plane_valid[1]),
    .plane_data   (slice_plane_data[1]),
    .beat_valid   (slice_beat_valid[1]),
    .beat_data    (slice_beat_data[1]),
    .beat_last    (slice_beat_last[1]),
    .beat_take    (slice_beat_take[1]),
    .retire_valid (slice_retire_valid[1]),
    .retire_slot  (slice_retire_slot[1]),
    .reset_done   (slice_reset_done[1]),
    .fold_event   (slice_fold_event[1]),
    .stall_event  (slice_stall_event[1])
  );

  qai_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[11:8]),
    .scan_out     (slice_scan_out[11:8]),
    .quad_valid   (slice_quad_valid[2]),
    .quad_data    (slice_quad_data[2]),
    .quad_credit  (slice_quad_credit[2]),
    .plane_valid  (slice_plane_valid[2]),
    .plane_data   (slice_plane_data[2]),
    .beat_valid   (slice_beat_valid[2]),
    .beat_data    (slice_beat_data[2]),
    .beat_last    (slice_beat_last[2]),
    .beat_take    (slice_beat_take[2]),
    .retire_valid (slice_retire_valid[2]),
    .retire_slot  (slice_retire_slot[2]),
    .reset_done   (slice_reset_done[2]),
    .fold_event   (slice_fold_event[2]),
    .stall_event  (slice_stall_event[2])
  );

  qai_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[15:12]),
    .scan_out     (slice_scan_out[15:12]),
    .quad_valid   (slice_quad_valid[3]),
    .quad_data    (slice_quad_data[3]),
    .quad_credit  (slice_quad_credit[3]),
    .plane_valid  (slice_plane_valid[3]),
    .plane_data   (slice_plane_data[3]),
    .beat_valid   (slice_beat_valid[3]),
    .beat_data    (slice_beat_data[3]),
    .beat_last    (slice_beat_last[3]),
    .beat_take    (slice_beat_take[3]),
    .retire_valid (slice_retire_valid[3]),
    .retire_slot  (slice_retire_slot[3]),
    .reset_done   (slice_reset_done[3]),
    .fold_event   (slice_fold_event[3]),
    .stall_event  (slice_stall_event[3])
  );

  qai_slice u_slice4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[19:16]),
    .scan_out     (slice_scan_out[19:16]),
    .quad_valid   (slice_quad_valid[4]),
    .quad_data    (slice_quad_data[4]),
    .quad_credit  (slice_quad_credit[4]),
    .plane_valid  (slice_plane_valid[4]),
    .plane_data   (slice_plane_data[4]),
    .beat_valid   (slice_beat_valid[4]),
    .beat_data    (slice_beat_data[4]),
    .beat_last    (slice_beat_last[4]),
    .beat_take    (slice_beat_take[4]),
    .retire_valid (slice_retire_valid[4]),
    .retire_slot  (slice_retire_slot[4]),
    .reset_done   (slice_reset_done[4]),
    .fold_event   (slice_fold_event[4]),
    .stall_event  (slice_stall_event[4])
  );

  qai_slice u_slice5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[23:20]),
    .scan_out     (slice_scan_out[23:20]),
    .quad_valid   (slice_quad_valid[5]),
    .quad_data    (slice_quad_data[5]),
    .quad_credit  (slice_quad_credit[5]),
    .plane_valid  (slice_plane_valid[5]),
    .plane_data   (slice_plane_data[5]),
    .beat_valid   (slice_beat_valid[5]),
    .beat_data    (slice_beat_data[5]),
    .beat_last    (slice_beat_last[5]),
    .beat_take    (slice_beat_take[5]),
    .retire_valid (slice_retire_valid[5]),
    .retire_slot  (slice_retire_slot[5]),
    .reset_done   (slice_reset_done[5]),
    .fold_event   (slice_fold_event[5]),
    .stall_event  (slice_stall_event[5])
  );

  qai_slice u_slice6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[27:24]),
    .scan_out     (slice_scan_out[27:24]),
    .quad_valid   (slice_quad_valid[6]),
    .quad_data    (slice_quad_data[6]),
    .quad_credit  (slice_quad_credit[6]),
    .plane_valid  (slice_plane_valid[6]),
    .plane_data   (slice_plane_data[6]),
    .beat_valid   (slice_beat_valid[6]),
    .beat_data    (slice_beat_data[6]),
    .beat_last    (slice_beat_last[6]),
    .beat_take    (slice_beat_take[6]),
    .retire_valid (slice_retire_valid[6]),
    .retire_slot  (slice_retire_slot[6]),
    .reset_done   (slice_reset_done[6]),
    .fold_event   (slice_fold_event[6]),
    .stall_event  (slice_stall_event[6])
  );

  qai_slice u_slice7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[31:28]),
    .scan_out     (slice_scan_out[31:28]),
    .quad_valid   (slice_quad_valid[7]),
    .quad_data    (slice_quad_data[7]),
    .quad_credit  (slice_quad_credit[7]),
    .plane_valid  (slice_plane_valid[7]),
    .plane_data   (slice_plane_data[7]),
    .beat_valid   (slice_beat_valid[7]),
    .beat_data    (slice_beat_data[7]),
    .beat_last    (slice_beat_last[7]),
    .beat_take    (slice_beat_take[7]),
    .retire_valid (slice_retire_valid[7]),
    .retire_slot  (slice_retire_slot[7]),
    .reset_done   (slice_reset_done[7]),
    .fold_event   (slice_fold_event[7]),
    .stall_event  (slice_stall_event[7])
  );

  // The top's own chains are stitched after placement, like the slices'.
  assign scan_out[35:32] = 4'b0000;

  // DDY CONVENTION COPY
  // The convention in use is read by the port FIFOs in the south band through a copy that is
  // DDY_STAGES cycles behind ddy_active, one register every third of the way down the spine.
  // ddy_active changes only in an idle cycle, when no quad is in the block and no beat of an older
  // quad is left between a slice and the pins. A quad accepted in or after that cycle reaches a
  // port FIFO no sooner than 38 cycles after its acceptance (5 to its issue in the merge window, 31
  // from issue to beat 0 in the output stage, 2 through the arbiter's register into the FIFO), so
  // every stage holds the convention in use whenever a beat enters a FIFO. The stages have no
  // reset: the steering clears ddy_active in the first cycle of a core reset, which lasts at least
  // eight cycles, so they are clear before it ends.
  localparam int DDY_STAGES = 3;

  logic [DDY_STAGES-1:0] ddy_copy_q;

  always_ff @(posedge clk) begin
    ddy_copy_q <= {ddy_copy_q[DDY_STAGES-2:0], ddy_active};
  end

  // PORT ARBITERS AND FIFOS
  logic [3:0]             arb_valid;
  logic [3:0][BEAT_W-1:0] arb_data;
  logic [3:0]             arb_last;
  logic [3:0]             arb_slice;
  logic [3:0]             port_credit;
  logic [3:0]             beats_sent;
  logic [3:0]             attr_valid;
  logic [3:0]             attr_ready;
  logic [3:0][BEAT_W-1:0] attr_data;
  logic [3:0]             attr_last;
  logic [3:0]             attr_slice;
  logic [3:0]             port_busy;

  qai_port_arb u_arb0 (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .near_valid    (slice_beat_valid[0]),
    .near_data     (slice_beat_data[0]),
    .near_last     (slice_beat_last[0]),
    .near_take     (slice_beat_take[0]),
    .far_valid     (slice_beat_valid[4]),
    .far_data      (slice_beat_data[4]),
    .far_last      (slice_beat_last[4]),
    .far_take      (slice_beat_take[4]),
    .out_valid     (arb_valid[0]),
    .out_data      (arb_data[0]),
    .out_last      (arb_last[0]),
    .out_slice     (arb_slice[0]),
    .credit_return (port_credit[0])
  );

  qai_port_fifo u_port0 (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .in_valid      (arb_valid[0]),
    .in_data       (arb_data[0]),
    .in_last       (arb_last[0]),
    .in_slice      (arb_slice[0]),
    .ddy_copy      (ddy_copy_q[DDY_STAGES-1]),
    .credit_return (port_credit[0]),
    .attr_valid    (attr_valid[0]),
    .attr_data     (attr_data[0]),
    .attr_last     (attr_last[0]),
    .attr_slice    (attr_slice[0]),
    .attr_ready    (attr_ready[0]),
    .beat_sent     (beats_sent[0]),
    .path_busy     (port_busy[0])
  );

  qai_port_arb u_arb1 (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .near_valid    (slice_beat_valid[1]),
    .near_data     (slice_beat_data[1]),
    .near_last     (slice_beat_last[1]),
    .near_take     (slice_beat_take[1]),
    .far_valid     (slice_beat_valid[5]),
    .far_data      (slice_beat_data[5]),
    .far_last      (slice_beat_last[5]),
    .far_take      (slice_beat_take[5]),
    .out_valid     (arb_valid[1]),
    .out_data      (arb_data[1]),
    .out_last      (arb_last[1]),
    .out_slice     (arb_slice[1]),
    .credit_return (port_credit[1])
  );

  qai_port_fifo u_port1 (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .in_valid      (arb_valid[1]),
    .in_data       (arb_data[1]),
    .in_last       (arb_last[1]),
    .in_slice      (arb_slice[1]),
    .ddy_copy      (ddy_copy_q[DDY_STAGES-1]),
    .credit_return (port_credit[1]),
    .attr_valid    (attr_valid[1]),
    .attr_data     (attr_data[1]),
    .attr_last     (attr_last[1]),
    .attr_slice    (attr_slice[1]),
    .attr_ready    (attr_ready[1]),
    .beat_sent     (beats_sent[1]),
    .path_busy     (port_busy[1])
  );

  qai_port_arb u_arb2 (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .near_valid    (slice_beat_valid[2]),
    .near_data     (slice_beat_data[2]),
    .near_last     (slice_beat_last[2]),
    .near_take     (slice_beat_take[2]),
    .far_valid     (slice_beat_valid[6]),
    .far_data      (slice_beat_data[6]),
    .far_last      (slice_beat_last[6]),
    .far_take      (slice_beat_take[6]),
    .out_valid     (arb_valid[2]),
    .out_data      (arb_data[2]),
    .out_last      (arb_last[2]),
    .out_slice     (arb_slice[2]),
    .credit_return (port_credit[2])
  );

  qai_port_fifo u_port2 (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .in_valid      (arb_valid[2]),
    .in_data       (arb_data[2]),
    .in_last       (arb_last[2]),
    .in_slice      (arb_slice[2]),
    .ddy_copy      (ddy_copy_q[DDY_STAGES-1]),
    .credit_return (port_credit[2]),
    .attr_valid    (attr_valid[2]),
    .attr_data     (attr_data[2]),
    .attr_last     (attr_last[2]),
    .attr_slice    (attr_slice[2]),
    .attr_ready    (attr_ready[2]),
    .beat_sent     (beats_sent[2]),
    .path_busy     (port_busy[2])
  );

  qai_port_arb u_arb3 (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .near_valid    (slice_beat_valid[3]),
    .near_data     (slice_beat_data[3]),
    .near_last     (slice_beat_last[3]),
    .near_take     (slice_beat_take[3]),
    .far_valid     (slice_beat_valid[7]),
    .far_data      (slice_beat_data[7]),
    .far_last      (slice_beat_last[7]),
    .far_take      (slice_beat_take[7]),
    .out_valid     (arb_valid[3]),
    .out_data      (arb_data[3]),
    .out_last      (arb_last[3]),
    .out_slice     (arb_slice[3]),
    .credit_return (port_credit[3])
  );

  qai_port_fifo u_port3 (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .in_valid      (arb_valid[3]),
    .in_data       (arb_data[3]),
    .in_last       (arb_last[3]),
    .in_slice      (arb_slice[3]),
    .ddy_copy      (ddy_copy_q[DDY_STAGES-1]),
    .credit_return (port_credit[3]),
    .attr_valid    (attr_valid[3]),
    .attr_data     (attr_data[3]),
    .attr_last     (attr_last[3]),
    .attr_slice    (attr_slice[3]),
    .attr_ready    (attr_ready[3]),
    .beat_sent     (beats_sent[3]),
    .path_busy     (port_busy[3])
  );

  // PORT PINS
  assign attr0_valid = attr_valid[0];
  assign attr0_data = attr_data[0];
  assign attr0_last = attr_last[0];
  assign attr0_slice = attr_slice[0];
  assign attr_ready[0] = attr0_ready;

  assign attr1_valid = attr_valid[1];
  assign attr1_data = attr_data[1];
  assign attr1_last = attr_last[1];
  assign attr1_slice = attr_slice[1];
  assign attr_ready[1] = attr1_ready;

  assign attr2_valid = attr_valid[2];
  assign attr2_data = attr_data[2];
  assign attr2_last = attr_last[2];
  assign attr2_slice = attr_slice[2];
  assign attr_ready[2] = attr2_ready;

  assign attr3_valid = attr_valid[3];
  assign attr3_data = attr_data[3];
  assign attr3_last = attr_last[3];
  assign attr3_slice = attr_slice[3];
  assign attr_ready[3] = attr3_ready;

  // PORT PATH BUSY COPY
  // The steering takes a tile size or ddy change only while no beat is between an arbiter and
  // its pins, since a held port would otherwise let a later quad at the same position leave
  // first through another slice's port. The four flags are joined in the south band and carried
  // up the spine through BUSY_STAGES registers, so the steering sees a beat four cycles after it
  // entered an arbiter's output register. The stages have no reset, since the FIFOs clear their
  // flags in the second cycle of a core reset, which lasts at least eight cycles.
  localparam int BUSY_STAGES = 3;

  logic [BUSY_STAGES-1:0] ports_busy_q;

  always_ff @(posedge clk) begin
    ports_busy_q <= {ports_busy_q[BUSY_STAGES-2:0], |port_busy};
  end

  assign ports_busy = ports_busy_q[BUSY_STAGES-1];

  // TEXTURE PASS-THROUGH
  logic [511:0] tex_mid;

  qai_tex_pass u_tex_north (
    .clk      (clk),
    .data_in  (tex_in),
    .data_out (tex_mid)
  );

  qai_tex_pass u_tex_south (
    .clk      (clk),
    .data_in  (tex_mid),
    .data_out (tex_out)
  );

  // REGISTER RING AND REGISTERS
  logic        core_ready;
  logic        access_req;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;

  qai_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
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
    .rst_n            (north_rst_n),
    .ring_rst_n       (ring_rst_core_n),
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
    .fold_events      (slice_fold_event),
    .stall_events     (slice_stall_event),
    .beats_sent       (beats_sent),
    .tile_size_code   (tile_size_code),
    .ddy_up           (ddy_up),
    .core_ready       (core_ready)
  );

  // IDLE CHECK
  // block_idle and the FIFOs' busy flags both show the cycle before, so a change never applies
  // while a beat is between an arbiter and its pins.
  always_ff @(posedge clk) begin
    if (check_rst_n_q && checks_armed_q == {4{16'hA5C3}}) begin
      assert (!(block_idle && (port_busy != 4'b0000)))
        else $error("qai_top: idle while a beat is on its way to a port");
    end
  end

endmodule
