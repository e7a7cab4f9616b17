// Quad input skid buffer, tile steering, slice credits and the spine path to the slices.
module qai_steer
  import qai_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,              // level 2, north band
  input  logic                   spine_rst_n,        // level 2, spine

  // QUAD LINK
  input  logic                   quad_valid,
  output logic                   quad_ready,
  input  logic [QUAD_W-1:0]      quad_data,

  // RESET DONE
  input  logic [7:0]             slice_reset_done,
  output logic                   link_enable,

  // CONTROL AND STATUS
  input  logic [1:0]             tile_size_code,
  input  logic                   ddy_up,
  output logic                   block_idle,
  output logic                   tile_pending,
  output logic [1:0]             tile_active,
  output logic                   ddy_active,
  output logic                   quad_accept,        // registered pulse per quad accepted

  // SLOT TRACKER
  input  logic [2:0]             plane_seq_next,     // records accepted, this cycle included
  input  logic [2:0]             plane_release_seq,
  input  logic [1:0][3:0]        pending_slot,       // slots of the plane skid entries, head first
  input  logic                   counts_zero,
  input  logic                   ports_busy,         // a beat on its way to a port, four cycles late
  output logic [1:0]             quad_waiting,       // quads in the skid
  output logic                   quad_leave,
  output logic                   leave_valid,
  output logic [3:0]             leave_coverage,
  output logic [15:0]            leave_slots,

  // SLICES
  output logic [7:0]             slice_quad_valid,
  output logic [7:0][QUAD_W-1:0] slice_quad_data,
  input  logic [7:0]             slice_quad_credit
);

  localparam logic [2:0] CREDITS = 3'd4;   // slice input queue depth

  logic rst_n_q;
  logic spine_rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    spine_rst_n_q <= spine_rst_n;
  end

  // RESET DONE AND LINK ENABLE
  // The link opens only after every slice reports reset done, so that no quad reaches a slice
  // that is still in reset.
  logic       done_q;
  logic [7:0] slice_done_q;
  logic       link_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      done_q <= 1'b0;
      slice_done_q <= '0;
      link_enable_q <= 1'b0;
    end else begin
      done_q <= 1'b1;
      slice_done_q <= slice_reset_done;
      link_enable_q <= done_q & (&slice_done_q);
    end
  end

  assign link_enable = link_enable_q;

  // SKID BUFFER
  logic [1:0][QUAD_W-1:0] entry_data_q;
  logic [1:0][2:0]        entry_snapshot_q;
  logic [1:0]             count_q;
  logic                   head_q;
  logic                   tail_q;
  logic                   quad_ready_q;
  logic                   accept;
  logic                   leave;
  logic [1:0]             count_next;

  assign accept = quad_valid & quad_ready_q;
  assign count_next = count_q + {1'b0, accept} - {1'b0, leave};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      count_q <= '0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
      quad_ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      head_q <= head_q ^ leave;
      tail_q <= tail_q ^ accept;
      quad_ready_q <= link_enable_q & (count_next != 2'd2);
    end
  end

  // A record accepted in the same cycle counts as older than this quad.
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_data_q[tail_q] <= quad_data;
      entry_snapshot_q[tail_q] <= plane_seq_next;
    end
  end

  assign quad_ready = quad_ready_q;

  // HEAD QUAD
  logic [QUAD_W-1:0] head_data;
  logic [2:0]        head_snapshot;
  logic              head_valid;
  logic [3:0]        head_coverage;
  logic              head_zero;
  logic [15:0]       head_slots;

  assign head_data = entry_data_q[head_q];
  assign head_snapshot = entry_snapshot_q[head_q];
  assign head_valid = count_q != 2'd0;
  assign head_coverage = head_data[QCOV_HI:QCOV_LO];
  assign head_zero = head_coverage == 4'd0;
  assign head_slots = head_data[QSLOT_LO+15:QSLOT_LO];

  // TILE MAPPING
  // A tile of 8, 16 or 32 pixels is 4, 8 or 16 quads wide, so the tile column starts at quad
  // column bit 2, 3 or 4.
  logic [1:0]  tile_active_q;
  logic [12:0] head_x;
  logic [12:0] head_y;
  logic [2:0]  tile_column;
  logic [2:0]  tile_row;
  logic [2:0]  head_slice;

  assign head_x = head_data[QX_HI:QX_LO];
  assign head_y = head_data[QY_HI:QY_LO];

  always_comb begin
    case (tile_active_q)
      2'd0: begin
        tile_column = head_x[4:2];
        tile_row = head_y[4:2];
      end
      2'd1: begin
        tile_column = head_x[5:3];
        tile_row = head_y[5:3];
      end
      default: begin
        tile_column = head_x[6:4];
        tile_row = head_y[6:4];
      end
    endcase
  end

  assign head_slice = tile_column ^ {tile_row[0], tile_row[2:1]};

  // OLDER RECORDS
  // The snapshot minus the release count is the number of records accepted before the head that
  // are still in the plane skid (0 to 2). They are the first entries of the plane skid, because
  // a younger record can never be released ahead of the head quad.
  logic [2:0] older_records;
  logic [1:0] older_entry;
  logic [1:0] slot_named;

  assign older_records = head_snapshot - plane_release_seq;
  assign older_entry[0] = older_records[1] | older_records[0];
  assign older_entry[1] = older_records[1];

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      slot_named[entry] = 1'b0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        slot_named[entry] = slot_named[entry]
                          | (head_coverage[pixel] & (head_slots[4*pixel +: 4] == pending_slot[entry]));
      end
    end
  end

  // LEAVE RULE
  // Only an older record of a slot that the quad names holds it. Quads of the old triangle of a
  // slot are all older than the record that reloads it, so a younger quad naming that slot needs
  // the record, and any other quad may pass it.
  logic [7:0][2:0] credit_q;
  logic            records_clear;
  logic            credit_available;

  assign records_clear = !(|(older_entry & slot_named));
  assign credit_available = credit_q[head_slice] != 3'd0;
  assign leave = head_valid & records_clear & (head_zero | credit_available);

  assign quad_waiting = count_q;
  assign quad_leave = leave;

  // The pixels are counted at the same edge as the records' older-quad counts drop.
  assign leave_valid = leave & !head_zero;
  assign leave_coverage = head_coverage;
  assign leave_slots = head_slots;

  // CREDITS
  logic [7:0] credit_return_q;
  logic [7:0] send;

  always_comb begin
    send = '0;
    send[head_slice] = leave & !head_zero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credit_return_q <= '0;
      for (int slice = 0; slice < 8; slice++) begin
        credit_q[slice] <= CREDITS;
      end
    end else begin
      credit_return_q <= slice_quad_credit;
      for (int slice = 0; slice < 8; slice++) begin
        credit_q[slice] <= credit_q[slice] - {2'd0, send[slice]} + {2'd0, credit_return_q[slice]};
      end
    end
  end

  // NORTH OUTPUT STAGE
  logic [7:0]        out_valid_q;
  logic [QUAD_W-1:0] out_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid_q <= '0;
    end else begin
      out_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= head_data;
  end

  // SPINE STAGE, ONE PER SLICE ROW
  logic [7:0]             row_valid_q;
  logic [3:0][QUAD_W-1:0] row_data_q;

  always_ff @(posedge clk) begin
    if (!spine_rst_n_q) begin
      row_valid_q <= '0;
    end else begin
      row_valid_q <= out_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      row_data_q[row] <= out_data_q;
    end
  end

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      slice_quad_valid[slice] = row_valid_q[slice];
      slice_quad_data[slice] = row_data_q[slice % 4];
    end
  end

  // TILE SIZE CHANGE
  // A new tile size is taken only while no pixel is in the block or on its way to the pins, so
  // that pixels at one position never leave through two slices out of order. Quads in the output
  // and spine stages are already counted in the slot counts, and the stage valids cover the cycle
  // that the registered zero flag lags. A beat taken from a slice in cycle t shows in ports_busy
  // from cycle t+5 until it has left its pin, and its quad's last pixel cannot clear counts_zero
  // before cycle t+7. The ddy convention is taken in the same cycle.
  logic idle;
  logic idle_q;
  logic ddy_active_q;

  assign idle = (count_q == 2'd0) & (out_valid_q == '0) & (row_valid_q == '0) & counts_zero
              & !ports_busy;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tile_active_q <= 2'd1;
      ddy_active_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      idle_q <= idle;
      if (idle) begin
        tile_active_q <= tile_size_code;
        ddy_active_q <= ddy_up;
      end
    end
  end

  assign block_idle = idle_q;
  assign tile_active = tile_active_q;
  assign tile_pending = tile_size_code != tile_active_q;
  assign ddy_active = ddy_active_q;

  // ACCEPT PULSE
  logic quad_accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      quad_accept_q <= 1'b0;
    end else begin
      quad_accept_q <= accept;
    end
  end

  assign quad_accept = quad_accept_q;

  // CHECKS
  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n_q && checks_armed_q == {4{16'hA5C3}}) begin
      for (int slice = 0; slice < 8; slice++) begin
        assert (credit_q[slice] <= CREDITS);
      end
    end
  end

endmodule
