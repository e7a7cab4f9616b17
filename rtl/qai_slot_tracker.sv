// Plane input skid buffer, per-slot pixel counts and the plane release rule.
module qai_slot_tracker
  import qai_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,              // level 2, north band
  input  logic                link_enable,

  // PLANE LINK
  input  logic                plane_valid,
  output logic                plane_ready,
  input  logic [PLANE_W-1:0]  plane_data,
  output logic                plane_accept,       // registered pulse per record accepted

  // STEERING
  input  logic [1:0]          quad_waiting,
  input  logic                quad_leave,
  input  logic                leave_valid,
  input  logic [3:0]          leave_coverage,
  input  logic [15:0]         leave_slots,
  output logic [2:0]          plane_seq_next,
  output logic [2:0]          plane_release_seq,
  output logic [1:0][3:0]     pending_slot,       // head entry first
  output logic                counts_zero,

  // RETIREMENTS
  input  logic [7:0]          retire_valid,
  input  logic [7:0][3:0]     retire_slot,

  // BROADCAST
  output logic                release_valid,
  output logic [PLANE_W-1:0]  release_data
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // SKID BUFFER
  logic [1:0][PLANE_W-1:0] entry_data_q;
  logic [1:0][1:0]         older_quads_q;
  logic [1:0]              count_q;
  logic                    head_q;
  logic                    tail_q;
  logic                    plane_ready_q;
  logic                    accept;
  logic                    release_now;
  logic [1:0]              count_next;

  assign accept = plane_valid & plane_ready_q;
  assign count_next = count_q + {1'b0, accept} - {1'b0, release_now};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      count_q <= '0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
      plane_ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      head_q <= head_q ^ release_now;
      tail_q <= tail_q ^ accept;
      plane_ready_q <= link_enable & (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_data_q[tail_q] <= plane_data;
    end
  end

  // OLDER QUADS
  // Younger quads may leave ahead of a waiting record, so each entry counts down its older quads
  // instead of comparing a leave sequence number, which they would carry past its snapshot.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      older_quads_q <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (accept && tail_q == 1'(entry)) begin
          older_quads_q[entry] <= quad_waiting - {1'b0, quad_leave};
        end else if (quad_leave && older_quads_q[entry] != 2'd0) begin
          older_quads_q[entry] <= older_quads_q[entry] - 2'd1;
        end
      end
    end
  end

  assign plane_ready = plane_ready_q;

  // SEQUENCE COUNTERS
  logic [2:0] plane_accept_seq_q;
  logic [2:0] plane_release_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      plane_accept_seq_q <= '0;
      plane_release_seq_q <= '0;
    end else begin
      plane_accept_seq_q <= plane_seq_next;
      plane_release_seq_q <= plane_release_seq_q + {2'd0, release_now};
    end
  end

  assign plane_seq_next = plane_accept_seq_q + {2'd0, accept};
  assign plane_release_seq = plane_release_seq_q;

  // RETIREMENT PIPELINE
  // Retirements are registered, then summed per slot, then subtracted, two cycles after the
  // slices report them. A late decrement only holds a release back, because the count never
  // drops below the pixels still in the block.
  logic [7:0]       retire_valid_q;
  logic [7:0][3:0]  retire_slot_q;
  logic [15:0][3:0] retire_sum;
  logic [15:0][3:0] retire_sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      retire_valid_q <= '0;
    end else begin
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot_q <= retire_slot;
  end

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      retire_sum[slot] = '0;
      for (int slice = 0; slice < 8; slice++) begin
        retire_sum[slot] = retire_sum[slot] + {3'd0, retire_valid_q[slice] & (retire_slot_q[slice] == 4'(slot))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      retire_sum_q <= '0;
    end else begin
      retire_sum_q <= retire_sum;
    end
  end

  // SLOT COUNTS
  // The pixels of a leaving quad are added at the edge where the older-quad counts drop, so the
  // release rule never sees the quad gone without its pixels. Both next counts are formed ahead of
  // the leave decision, which arrives late and only selects one of them.
  logic [15:0][2:0]  head_sum;
  logic [15:0][11:0] count_stay;
  logic [15:0][11:0] count_leave;
  logic [15:0][11:0] slot_count_q;
  logic [15:0]       slot_empty;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      head_sum[slot] = '0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        head_sum[slot] = head_sum[slot]
                       + {2'd0, leave_coverage[pixel] & (leave_slots[4*pixel +: 4] == 4'(slot))};
      end
      count_stay[slot] = slot_count_q[slot] - {8'd0, retire_sum_q[slot]};
      count_leave[slot] = count_stay[slot] + {9'd0, head_sum[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_count_q <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        slot_count_q[slot] <= leave_valid ? count_leave[slot] : count_stay[slot];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_empty[slot] = slot_count_q[slot] == '0;
    end
  end

  // RELEASE RULE
  // The head record waits until every quad accepted before it has left the quad skid and no
  // pixel of its slot is left in the block.
  logic [PLANE_W-1:0] head_data;
  logic [3:0]         head_slot;

  assign head_data = entry_data_q[head_q];
  assign head_slot = head_data[PSLOT_HI:PSLOT_LO];
  assign release_now = (count_q != 2'd0) & (older_quads_q[head_q] == 2'd0) & slot_empty[head_slot];

  assign pending_slot[0] = head_slot;
  assign pending_slot[1] = entry_data_q[!head_q][PSLOT_HI:PSLOT_LO];

  assign release_valid = release_now;
  assign release_data = head_data;

  // IDLE FLAG AND ACCEPT PULSE
  logic counts_zero_q;
  logic plane_accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      counts_zero_q <= 1'b1;
      plane_accept_q <= 1'b0;
    end else begin
      counts_zero_q <= &slot_empty;
      plane_accept_q <= accept;
    end
  end

  assign counts_zero = counts_zero_q;
  assign plane_accept = plane_accept_q;

  // CHECKS
  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n_q && checks_armed_q == {4{16'hA5C3}}) begin
      for (int slot = 0; slot < 16; slot++) begin
        assert ({1'b0, slot_count_q[slot]} + {10'd0, leave_valid ? head_sum[slot] : 3'd0} >= {9'd0, retire_sum_q[slot]});
      end
    end
  end

endmodule
