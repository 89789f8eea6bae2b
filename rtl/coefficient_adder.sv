// ============================================================================
// coefficient_adder.sv  Saturating three-term tap update
// ============================================================================

module coefficient_adder (
  input  logic [15:0] coefficient,
  input  logic [15:0] first,
  input  logic        first_one,
  input  logic [15:0] second,
  input  logic        second_one,
  output logic [15:0] result
);

  // Three terms to carry-save at 18 bits
  logic [17:0] coefficient_wide;
  logic [17:0] first_wide;
  logic [17:0] second_wide;
  logic [17:0] partial_sum;
  logic [17:0] partial_carry;

  assign coefficient_wide = {{2{coefficient[15]}}, coefficient};
  assign first_wide = {{2{first[15]}}, first};
  assign second_wide = {{2{second[15]}}, second};

  assign partial_sum = coefficient_wide ^ first_wide ^ second_wide;
  assign partial_carry = {(coefficient_wide[16:0] & first_wide[16:0])
                        | (coefficient_wide[16:0] & second_wide[16:0])
                        | (first_wide[16:0] & second_wide[16:0]), first_one};

  // Resolve, then limit to 16 bits
  logic [17:0] total;

  prefix_adder #(
    .WIDTH (18)
  ) u_adder (
    .first    (partial_sum),
    .second   (partial_carry),
    .carry_in (second_one),
    .sum      (total)
  );

  logic in_range;

  assign in_range = total[17:15] == 3'b000 || total[17:15] == 3'b111;
  assign result = in_range ? total[15:0] : {total[17], {15{!total[17]}}};

endmodule
