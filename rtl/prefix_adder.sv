// ============================================================================
// prefix_adder.sv  Kogge-Stone carry-propagate adder
// ============================================================================

module prefix_adder #(
  parameter int WIDTH = 41
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Bit i of the network ends as the carry into sum bit i, with the
  // carry-in standing in bit 0 and operand bit i - 1 in bit i
  logic [WIDTH-1:0]             half_sum;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [LEVELS:0][WIDTH-1:0]   group_generate;

  assign half_sum = first ^ second;
  assign group_propagate[0] = {half_sum[WIDTH-2:0], 1'b0};
  assign group_generate[0] = {first[WIDTH-2:0] & second[WIDTH-2:0], carry_in};

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    assign group_generate[level][SPAN-1:0] = group_generate[level-1][SPAN-1:0];

    for (genvar index = SPAN; index < WIDTH; index++) begin : g_generate
      assign group_generate[level][index] = group_generate[level-1][index]
                                          | (group_propagate[level-1][index] & group_generate[level-1][index-SPAN]);
    end

    if (level < LEVELS) begin : g_propagate
      assign group_propagate[level][SPAN-1:0] = group_propagate[level-1][SPAN-1:0];

      for (genvar index = SPAN; index < WIDTH; index++) begin : g_bit
        assign group_propagate[level][index] = group_propagate[level-1][index]
                                             & group_propagate[level-1][index-SPAN];
      end
    end
  end

  assign sum = half_sum ^ group_generate[LEVELS];

endmodule
