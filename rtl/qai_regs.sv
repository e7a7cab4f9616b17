// Control, status and event counter registers, accessed from the register ring.
module qai_regs
  import qai_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,    // ring_rst_n synchronized to clk

  input  logic        access_req,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_error,

  input  logic        block_idle,
  input  logic        tile_pending,
  input  logic [1:0]  tile_active,
  input  logic        ddy_active,
  input  logic [7:0]  slice_reset_done,

  input  logic        quad_accept,
  input  logic        plane_accept,
  input  logic [7:0]  fold_events,
  input  logic [7:0]  stall_events,
  input  logic [3:0]  beats_sent,

  output logic [1:0]  tile_size_code,
  output logic        ddy_up,
  output logic        core_ready
);

  logic        rst_n_q;
  logic        req_sync;
  logic        start;
  logic        refused;
  logic [31:0] read_value;
  logic        change_pending;
  logic        clear;

  logic        quad_event;
  logic        plane_event;
  logic [7:0]  fold_event;
  logic [7:0]  stall_event;
  logic [3:0]  beat_event;
  logic [3:0]  fold_sum;
  logic [3:0]  stall_sum;
  logic [2:0]  beat_sum;

  logic [31:0] quad_count;
  logic [31:0] plane_count;
  logic [31:0] fold_count;
  logic [31:0] stall_count;
  logic [31:0] beat_count;

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &slice_reset_done;
    end
  end

  // HANDSHAKE
  qai_sync u_sync_req (
    .clk      (clk),
    .async_in (access_req),
    .sync_out (req_sync)
  );

  assign start = req_sync && !access_ack && rst_n_q;

  // The acknowledge has no reset and falls only with the request. A core reset then
  // neither repeats a finished access nor changes access_rdata while the ring side reads it.
  // While the ring reset is seen it is held high, so that no request of a node in reset starts an
  // access: at power-up the node's request is an unknown value until the node's own reset reaches
  // it, and an access that a ring reset abandons is not started later. A request still high when
  // the ring reset ends keeps the acknowledge high until it falls, so it is never started either.
  always_ff @(posedge clk) begin
    access_ack <= start || (access_ack && req_sync) || !ring_rst_n;
  end

  // DECODE
  assign change_pending = tile_pending || (ddy_up != ddy_active);

  always_comb begin
    read_value = 32'd0;
    refused = access_write;
    case (access_addr)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_CONTROL: begin
        read_value = {29'd0, ddy_up, tile_size_code};
        refused = access_write && (access_wdata[1:0] == 2'd3);
      end
      REG_STATUS: begin
        read_value = {19'd0, ddy_active, slice_reset_done, tile_active, change_pending, block_idle};
      end
      REG_COUNTER_CLEAR: begin
        refused = 1'b0;
      end
      REG_QUADS: begin
        read_value = quad_count;
      end
      REG_PLANES: begin
        read_value = plane_count;
      end
      REG_FOLDS: begin
        read_value = fold_count;
      end
      REG_STALLS: begin
        read_value = stall_count;
      end
      REG_BEATS: begin
        read_value = beat_count;
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_rdata <= (refused || access_write) ? 32'd0 : read_value;
      access_error <= refused;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tile_size_code <= 2'd1;
      ddy_up <= 1'b0;
    end else if (start && access_write && !refused && (access_addr == REG_CONTROL)) begin
      tile_size_code <= access_wdata[1:0];
      ddy_up <= access_wdata[2];
    end
  end

  assign clear = start && access_write && (access_addr == REG_COUNTER_CLEAR) && access_wdata[0];

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q || clear) begin
      quad_event <= 1'b0;
      plane_event <= 1'b0;
      fold_event <= 8'd0;
      stall_event <= 8'd0;
      beat_event <= 4'd0;
    end else begin
      quad_event <= quad_accept;
      plane_event <= plane_accept;
      fold_event <= fold_events;
      stall_event <= stall_events;
      beat_event <= beats_sent;
    end
  end

  always_comb begin
    fold_sum = 4'd0;
    stall_sum = 4'd0;
    beat_sum = 3'd0;
    for (int i = 0; i < 8; i++) begin
      fold_sum = fold_sum + {3'd0, fold_event[i]};
      stall_sum = stall_sum + {3'd0, stall_event[i]};
    end
    for (int i = 0; i < 4; i++) begin
      beat_sum = beat_sum + {2'd0, beat_event[i]};
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q || clear) begin
      quad_count <= 32'd0;
      plane_count <= 32'd0;
      fold_count <= 32'd0;
      stall_count <= 32'd0;
      beat_count <= 32'd0;
    end else begin
      quad_count <= quad_count + {31'd0, quad_event};
      plane_count <= plane_count + {31'd0, plane_event};
      fold_count <= fold_count + {28'd0, fold_sum};
      stall_count <= stall_count + {28'd0, stall_sum};
      beat_count <= beat_count + {29'd0, beat_sum};
    end
  end

endmodule
