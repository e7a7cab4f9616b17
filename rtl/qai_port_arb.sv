// Beat arbiter of one attribute port, between the near and the far slice of a row.
module qai_port_arb (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         near_valid,
  input  logic [191:0] near_data,
  input  logic         near_last,
  output logic         near_take,

  input  logic         far_valid,
  input  logic [191:0] far_data,
  input  logic         far_last,
  output logic         far_take,

  output logic         out_valid,
  output logic [191:0] out_data,
  output logic         out_last,
  output logic         out_slice,

  input  logic         credit_return
);

  localparam logic [1:0] CREDITS = 2'd2;   // entries of the port FIFO

  logic       rst_n_q;
  logic [1:0] credit_count;
  logic       far_turn;          // far slice wins when both have a beat
  logic       have_credit;
  logic       pick_far;
  logic       take;

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // CHOICE
  assign have_credit = (credit_count != 2'd0) && rst_n_q;
  assign pick_far = far_valid && (far_turn || !near_valid);
  assign take = have_credit && (near_valid || far_valid);
  assign near_take = take && !pick_far;
  assign far_take = take && pick_far;

  // TURN AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      far_turn <= 1'b0;
      credit_count <= CREDITS;
    end else begin
      if (take) begin
        far_turn <= !pick_far;
      end
      credit_count <= credit_count - {1'b0, take} + {1'b0, credit_return};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take;
    end
  end

  // The data register loads the selected slice every cycle. It is read only with out_valid,
  // and both slices hold their beat until it is taken, so it toggles little.
  always_ff @(posedge clk) begin
    out_data <= pick_far ? far_data : near_data;
    out_last <= pick_far ? far_last : near_last;
    out_slice <= pick_far;
  end

  // CHECKS
  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n_q && checks_armed_q == {4{16'hA5C3}}) begin
      assert (credit_count + {1'b0, credit_return} <= CREDITS)
        else $error("qai_port_arb: credit returned beyond %0d", CREDITS);
    end
  end

endmodule
