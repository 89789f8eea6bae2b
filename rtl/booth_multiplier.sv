// ============================================================================
// booth_multiplier.sv  Complex product h * x to carry-save
// ============================================================================

module booth_multiplier (
  input  logic [15:0] coefficient_i,
  input  logic [15:0] coefficient_q,
  input  logic [7:0]  reference_i_single,
  input  logic [7:0]  reference_i_double,
  input  logic [7:0]  reference_i_negative,
  input  logic [7:0]  reference_q_single,
  input  logic [7:0]  reference_q_double,
  input  logic [7:0]  reference_q_negative,
  output logic [32:0] product_i_sum,
  output logic [32:0] product_i_carry,
  output logic [32:0] product_q_sum,
  output logic [32:0] product_q_carry
);

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Parts 0 and 1 form the real product hI xI - hQ xQ, parts 2 and 3 the
  // imaginary product hI xQ + hQ xI. The minus is taken by inverting the
  // sign of every Booth digit of xQ in part 1.
  logic [3:0][15:0] multiplicand;
  logic [3:0][7:0]  single;
  logic [3:0][7:0]  double;
  logic [3:0][7:0]  negative;

  assign multiplicand[0] = coefficient_i;
  assign single[0] = reference_i_single;
  assign double[0] = reference_i_double;
  assign negative[0] = reference_i_negative;

  assign multiplicand[1] = coefficient_q;
  assign single[1] = reference_q_single;
  assign double[1] = reference_q_double;
  assign negative[1] = ~reference_q_negative;

  assign multiplicand[2] = coefficient_i;
  assign single[2] = reference_q_single;
  assign double[2] = reference_q_double;
  assign negative[2] = reference_q_negative;

  assign multiplicand[3] = coefficient_q;
  assign single[3] = reference_i_single;
  assign double[3] = reference_i_double;
  assign negative[3] = reference_i_negative;

  // Each row is the one's complement for a negative digit, with its MSB
  // inverted so that no sign extension is needed. The rows therefore sum to
  // the product plus 2**16 * (1 + 4 + ... + 4**7) per part, a constant that
  // the error unit's preload removes. The +1 of a negative digit goes into the
  // free bit below the next row.
  logic [3:0][7:0][32:0] part_row;

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic [16:0] extended;
    logic [16:0] doubled;

    assign extended = {multiplicand[part][15], multiplicand[part]};
    assign doubled = {multiplicand[part], 1'b0};

    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
      logic [16:0] magnitude;
      logic [16:0] selected;
      logic [32:0] placed;

      assign magnitude = ({17{single[part][digit]}} & extended) | ({17{double[part][digit]}} & doubled);
      assign selected = magnitude ^ {17{negative[part][digit]}};
      assign placed = {16'h0000, ~selected[16], selected[15:0]} << (2 * digit);

      if (digit == 0) begin : g_first
        assign part_row[part][digit] = placed;
      end
      else begin : g_next
        assign part_row[part][digit] = placed | (33'(negative[part][digit-1]) << (2 * digit - 2));
      end
    end
  end

  // Last digit's +1 of both parts, added in one row
  logic [32:0] last_i;
  logic [32:0] last_q;

  assign last_i = {17'h00000, negative[0][7] & negative[1][7], negative[0][7] ^ negative[1][7], 14'h0000};
  assign last_q = {17'h00000, negative[2][7] & negative[3][7], negative[2][7] ^ negative[3][7], 14'h0000};

  // ==========================================================================
  // Compression
  // ==========================================================================

  carry_save_tree #(
    .ROWS  (17),
    .WIDTH (33)
  ) u_real_tree (
    .rows  ({last_i, part_row[1], part_row[0]}),
    .sum   (product_i_sum),
    .carry (product_i_carry)
  );

  carry_save_tree #(
    .ROWS  (17),
    .WIDTH (33)
  ) u_imaginary_tree (
    .rows  ({last_q, part_row[3], part_row[2]}),
    .sum   (product_q_sum),
    .carry (product_q_carry)
  );

endmodule
