// South-band FIFO and output register of one attribute port.
module qai_port_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic         in_last,
  input  logic         in_slice,
  input  logic         ddy_copy,
  output logic         credit_return,

  output logic         attr_valid,
  output logic [191:0] attr_data,
  output logic         attr_last,
  output logic         attr_slice,
  input  logic         attr_ready,
  output logic         beat_sent,
  output logic         path_busy          // registered, for the steering's idle condition
);

  localparam int ENTRY_WIDTH = 194;   // data, last, slice

  logic               rst_n_q;
  logic               in_reset;
  logic [1:0]         entry_valid;
  logic               write_ptr;
  logic               read_ptr;
  logic [ENTRY_WIDTH-1:0] entry_data [2];
  logic [ENTRY_WIDTH-1:0] head;
  logic               push;
  logic               pop;
  logic [1:0]         entry_write;
  logic [1:0]         entry_gclk;
  logic               out_gclk;
  logic               near_first;
  logic               far_first;
  logic               in_flip;
  logic [191:0]       entry_in;

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign in_reset = !rst_n_q;

  // POINTERS
  assign push = in_valid && rst_n_q;
  assign pop = entry_valid[read_ptr] && (!attr_valid || attr_ready);
  assign entry_write[0] = push && !write_ptr;
  assign entry_write[1] = push && write_ptr;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      entry_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (entry_write[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && (read_ptr == 1'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // DDY CONVENTION
  // Under the y-up convention the sign bit of ddy (bit 191) is inverted in every beat but beat 0
  // as the beat is written into an entry. The flags say whether the next beat of each slice is
  // its beat 0: a burst's last beat sets the flag of its slice, any other beat clears it. ddy_copy
  // is the convention in use, carried down the spine (qai_top), and it is steady whenever a beat
  // is written.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      near_first <= 1'b1;
      far_first <= 1'b1;
    end else if (push) begin
      if (in_slice) begin
        far_first <= in_last;
      end else begin
        near_first <= in_last;
      end
    end
  end

  assign in_flip = ddy_copy && !(in_slice ? far_first : near_first);
  assign entry_in = {in_data[191] ^ in_flip, in_data[190:0]};

  // ENTRIES
  // The gate is the only enable of the data registers. While it is open for reset or scan
  // shift they load their inputs, which nothing reads then.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    qai_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write[i]),
      .in_reset (in_reset),
      .scan_en  (scan_en),
      .gclk     (entry_gclk[i])
    );

    logic [ENTRY_WIDTH-1:0] data_q;

    always_ff @(posedge entry_gclk[i]) begin
      data_q <= {in_slice, in_last, entry_in};
    end

    assign entry_data[i] = data_q;
  end

  assign head = read_ptr ? entry_data[1] : entry_data[0];

  // OUTPUT REGISTER
  qai_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (pop),
    .in_reset (in_reset),
    .scan_en  (scan_en),
    .gclk     (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (in_reset) begin
      attr_last <= 1'b0;
      attr_slice <= 1'b0;
    end else if (pop) begin
      attr_last <= head[192];
      attr_slice <= head[193];
    end
  end

  always_ff @(posedge out_gclk) begin
    attr_data <= head[191:0];
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      attr_valid <= 1'b0;
      credit_return <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      attr_valid <= pop || (attr_valid && !attr_ready);
      credit_return <= pop;
      beat_sent <= attr_valid && attr_ready;
    end
  end

  // PATH BUSY
  // A beat is in the arbiter's output register, an entry or the output register. The beat moves
  // from one to the next in the same edge, so the flag has no gap while it is on its way.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      path_busy <= 1'b0;
    end else begin
      path_busy <= in_valid || (entry_valid != 2'b00) || attr_valid;
    end
  end

  // CHECKS
  // Four reset edges fill this register, which a short low pulse from a random start cannot do.
  logic [63:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) checks_armed_q <= {checks_armed_q[47:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n_q && checks_armed_q == {4{16'hA5C3}}) begin
      assert (!(push && entry_valid[write_ptr]))
        else $error("qai_port_fifo: write into a full entry");
    end
  end

endmodule
