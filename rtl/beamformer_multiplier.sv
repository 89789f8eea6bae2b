// ============================================================================
// beamformer_multiplier.sv  Booth complex product to carry-save
// ============================================================================

module beamformer_multiplier #(
  parameter int WIDTH         = 16,
  parameter int PRODUCT_WIDTH = 36
) (
  // Booth radix-4 digits of the recoded operand x, 16 bits signed
  input  logic [7:0]               real_single,
  input  logic [7:0]               real_double,
  input  logic [7:0]               real_negative,
  input  logic [7:0]               imaginary_single,
  input  logic [7:0]               imaginary_double,
  input  logic [7:0]               imaginary_negative_real,
  input  logic [7:0]               imaginary_negative_imaginary,
  // multiplicand y
  input  logic [WIDTH-1:0]         multiplicand_i,
  input  logic [WIDTH-1:0]         multiplicand_q,
  // real and imaginary parts of x y or conj(x) y, in carry-save form
  output logic [PRODUCT_WIDTH-1:0] real_sum,
  output logic [PRODUCT_WIDTH-1:0] real_carry,
  output logic [PRODUCT_WIDTH-1:0] imaginary_sum,
  output logic [PRODUCT_WIDTH-1:0] imaginary_carry
);

  localparam int DIGITS = 8;
  localparam int ROWS   = 2 * DIGITS + 2;

  // Sign extension
  // Each row keeps its low WIDTH bits and the inverted sign bit above them.
  // The -2**WIDTH that this leaves per row, for both products of a part, is
  // summed into one constant row.
  function automatic logic [PRODUCT_WIDTH-1:0] correction();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PRODUCT_WIDTH'(1) << (WIDTH + 2 * digit + 1));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] CORRECTION = correction();

  // Partial products of one real product
  // The +1 of a negative digit sits in the free low bits of the next row.
  function automatic logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] booth_rows(
    logic [DIGITS-1:0] single,
    logic [DIGITS-1:0] double,
    logic [DIGITS-1:0] negative,
    logic [WIDTH-1:0]  multiplicand
  );
    logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] rows;
    logic [DIGITS-1:0]                    carry_in;
    logic [WIDTH:0]                       magnitude;
    logic [WIDTH:0]                       selected;
    carry_in = {negative[DIGITS-2:0], 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      magnitude = ({(WIDTH+1){single[digit]}} & {multiplicand[WIDTH-1], multiplicand})
                | ({(WIDTH+1){double[digit]}} & {multiplicand, 1'b0});
      selected = magnitude ^ {(WIDTH+1){negative[digit]}};
      rows[digit] = (PRODUCT_WIDTH'({!selected[WIDTH], selected[WIDTH-1:0]}) << (2 * digit))
                  | ((PRODUCT_WIDTH'(carry_in[digit]) << (2 * digit)) >> 2);
    end
    return rows;
  endfunction

  // Rows of the real part, then of the imaginary part. The +1 of each
  // product's last digit goes in the constant row or a row of its own.
  localparam int LAST = 2 * DIGITS - 2;

  logic [1:0][ROWS-1:0][PRODUCT_WIDTH-1:0] rows;

  assign rows[0][DIGITS-1:0] = booth_rows(real_single, real_double, real_negative, multiplicand_i);
  assign rows[0][2*DIGITS-1:DIGITS] = booth_rows(imaginary_single, imaginary_double,
                                                 imaginary_negative_real, multiplicand_q);
  assign rows[0][2*DIGITS] = CORRECTION | (PRODUCT_WIDTH'(imaginary_negative_real[DIGITS-1]) << LAST);
  assign rows[0][2*DIGITS+1] = PRODUCT_WIDTH'(real_negative[DIGITS-1]) << LAST;

  assign rows[1][DIGITS-1:0] = booth_rows(real_single, real_double, real_negative, multiplicand_q);
  assign rows[1][2*DIGITS-1:DIGITS] = booth_rows(imaginary_single, imaginary_double,
                                                 imaginary_negative_imaginary, multiplicand_i);
  assign rows[1][2*DIGITS] = CORRECTION | (PRODUCT_WIDTH'(imaginary_negative_imaginary[DIGITS-1]) << LAST);
  assign rows[1][2*DIGITS+1] = PRODUCT_WIDTH'(real_negative[DIGITS-1]) << LAST;

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  // Rows left after a given number of 3:2 levels
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Every level takes rows in threes and passes the rest down. The tree sits
  // in this module so that synthesis sees the constant and empty bits of the
  // rows even when the hierarchy is kept. Carries are shifted left and
  // truncated, so the tree works modulo 2**PRODUCT_WIDTH.
  logic [1:0][PRODUCT_WIDTH-1:0] sum;
  logic [1:0][PRODUCT_WIDTH-1:0] carry;

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);

      logic [PRODUCT_WIDTH-1:0] row [COUNT];

      if (level == 0) begin : g_input
        for (genvar index = 0; index < COUNT; index++) begin : g_row
          assign row[index] = rows[part][index];
        end
      end else begin : g_reduce
        localparam int PREVIOUS = rows_at(level - 1);
        localparam int GROUPS = PREVIOUS / 3;
        localparam int TOP = PRODUCT_WIDTH - 2;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [PRODUCT_WIDTH-1:0] first;
          logic [PRODUCT_WIDTH-1:0] second;
          logic [PRODUCT_WIDTH-1:0] third;
          logic [TOP:0]             majority;

          assign first = g_level[level-1].row[3*group];
          assign second = g_level[level-1].row[3*group+1];
          assign third = g_level[level-1].row[3*group+2];
          assign majority = (first[TOP:0] & second[TOP:0])
                          | (first[TOP:0] & third[TOP:0])
                          | (second[TOP:0] & third[TOP:0]);
          assign row[2*group] = first ^ second ^ third;
          assign row[2*group+1] = {majority, 1'b0};
        end

        for (genvar index = 0; index < PREVIOUS % 3; index++) begin : g_pass
          assign row[2*GROUPS+index] = g_level[level-1].row[3*GROUPS+index];
        end
      end
    end

    assign sum[part] = g_level[LEVELS].row[0];
    assign carry[part] = g_level[LEVELS].row[1];
  end

  assign real_sum = sum[0];
  assign real_carry = carry[0];
  assign imaginary_sum = sum[1];
  assign imaginary_carry = carry[1];

endmodule
