// Plane record broadcast from the north band to the eight plane stores, two register stages.
module qai_plane_bcast
  import qai_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    release_valid,
  input  logic [PLANE_W-1:0]      release_data,
  output logic [7:0]              slice_plane_valid,
  output logic [7:0][PLANE_W-1:0] slice_plane_data
);

  logic                    rst_n_q;
  logic                    north_valid_q;
  logic [PLANE_W-1:0]      north_data_q;
  logic [3:0]              row_valid_q;
  logic [3:0][PLANE_W-1:0] row_data_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // NORTH STAGE
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      north_valid_q <= 1'b0;
    end else begin
      north_valid_q <= release_valid;
    end
  end

  // Data registers load every cycle without reset, because a slice only samples them with valid.
  always_ff @(posedge clk) begin
    north_data_q <= release_data;
  end

  // SPINE STAGE, ONE PER SLICE ROW
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      row_valid_q <= '0;
    end else begin
      row_valid_q <= {4{north_valid_q}};
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      row_data_q[row] <= north_data_q;
    end
  end

  // ROW r FEEDS u_slice(r) AND u_slice(r+4)
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      slice_plane_valid[slice] = row_valid_q[slice % 4];
      slice_plane_data[slice] = row_data_q[slice % 4];
    end
  end

endmodule
