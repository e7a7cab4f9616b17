// Register ring node: takes requests for this block off the ring and hands them to the core domain.
module qai_ring_node
  import qai_pkg::*;
#(
  parameter logic [4:0] RING_NODE = 5'd12
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        core_ready,
  output logic        access_req,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,       // request data loaded, access_req rises next
    REQUEST,    // waiting for the acknowledge
    RELEASE     // waiting for the acknowledge to fall
  } state_t;

  state_t      state;
  logic        core_ready_sync;
  logic        ack_sync;
  logic [2:0]  in_opcode;
  logic [4:0]  in_node;
  logic [7:0]  in_addr;
  logic        is_request;
  logic        busy;
  logic        accept;
  logic        capture;
  logic        response_waiting;
  logic [47:0] response_q;
  logic [2:0]  response_opcode;
  logic [31:0] response_data;

  // SYNCHRONIZERS
  qai_sync u_sync_ready (
    .clk      (ring_clk),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  qai_sync u_sync_ack (
    .clk      (ring_clk),
    .async_in (access_ack),
    .sync_out (ack_sync)
  );

  // INCOMING SLOT
  assign in_opcode = ring_in_data[47:45];
  assign in_node = ring_in_data[44:40];
  assign in_addr = ring_in_data[39:32];
  assign is_request = ring_in_valid && (in_node == RING_NODE)
                      && ((in_opcode == RING_READ) || (in_opcode == RING_WRITE));

  // An abandoned access can leave the acknowledge high after a ring reset, so a new
  // access waits until the synchronized acknowledge is seen low.
  assign busy = (state != IDLE) || ack_sync;
  assign accept = is_request && !busy && core_ready_sync && ring_rst_n;
  assign capture = (state == REQUEST) && ack_sync;

  // HANDSHAKE
  // access_req rises one cycle after the held data are loaded, so the data settle in the core
  // domain first. That cycle also keeps a new access from taking the acknowledge of one
  // abandoned by a ring reset, which the synchronizer may still show high.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      access_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          state <= REQUEST;
          access_req <= 1'b1;
        end
        REQUEST: begin
          if (ack_sync) begin
            state <= RELEASE;
            access_req <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held from one ring cycle before access_req rises until the acknowledge falls.
  // The core domain reads them without synchronizers.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      access_write <= (in_opcode == RING_WRITE);
      access_addr <= in_addr;
      access_wdata <= ring_in_data[31:0];
    end
  end

  // RESPONSE
  always_comb begin
    if (access_error) begin
      response_opcode = RING_ERROR;
    end else if (access_write) begin
      response_opcode = RING_WRITE_ACK;
    end else begin
      response_opcode = RING_READ_DATA;
    end
  end

  assign response_data = (access_error || access_write) ? 32'd0 : access_rdata;

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      response_q <= {response_opcode, RING_NODE, access_addr, response_data};
    end
  end

  // OUTGOING SLOT
  // In reset the node stays a register stage. Words in transit pass, and a request for this node
  // is answered busy, because the ring has no ready and a dropped request would never be answered.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= ring_in_valid;
      if (is_request) begin
        ring_out_data <= {RING_BUSY, RING_NODE, in_addr, 32'd0};
      end else begin
        ring_out_data <= ring_in_data;
      end
      response_waiting <= 1'b0;
    end else begin
      if (is_request && busy) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {RING_BUSY, RING_NODE, in_addr, 32'd0};
      end else if (is_request && !core_ready_sync) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {RING_ERROR, RING_NODE, in_addr, 32'd0};
      end else if (ring_in_valid && !is_request) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= ring_in_data;
      end else begin
        ring_out_valid <= response_waiting;
        ring_out_data <= response_q;
        response_waiting <= 1'b0;
      end
      if (capture) begin
        response_waiting <= 1'b1;
      end
    end
  end

  // CHECKS
  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && checks_armed_q == {4{16'hA5C3}}) begin
      assert (!(capture && response_waiting))
        else $error("qai_ring_node: response overwritten");
    end
  end

endmodule
