// ============================================================================
// carry_save_tree.sv  Rows compressed to sum and carry
// ============================================================================

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 33
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each level adds rows in threes and passes the remainder on. The carry
  // drops its top bit, so the result is exact modulo 2**WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end
    else begin : g_adders
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third = g_level[level-1].row[3*group+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                        | (first[WIDTH-2:0] & third[WIDTH-2:0])
                        | (second[WIDTH-2:0] & third[WIDTH-2:0]);

        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar index = 0; index < ABOVE % 3; index++) begin : g_pass
        assign row[2*GROUPS+index] = g_level[level-1].row[3*GROUPS+index];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
