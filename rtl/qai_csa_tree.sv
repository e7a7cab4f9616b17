// Carry-save tree of full adders that reduces a set of rows to a sum row and a carry row.
module qai_csa_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Every level turns each group of three rows into two and passes the rest on.
  function automatic int rows_at(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group + 1];
        assign c = g_level[level-1].row[3*group + 2];
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign row[2*GROUPS + rest - 3*GROUPS] = g_level[level-1].row[rest];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
