// South-band FIFO and output register of one attribute port.
module qai_port_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic         in_last,
  input  logic         in_slice,
  output logic         credit_return,

  output logic         attr_valid,
  output logic [191:0] attr_data,
  output logic         attr_last,
  output logic         attr_slice,
  input  logic         attr_ready,
  output logic         beat_sent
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
      data_q <= {in_slice, in_last, in_data};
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

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n_q) begin
      assert (!(push && entry_valid[write_ptr]))
        else $error("qai_port_fifo: write into a full entry");
    end
  end

endmodule
