// ============================================================================
// error_resolver.sv  Accumulator resolved to error and shifted error
// ============================================================================

module error_resolver (
  input  logic [40:0] accumulator_sum,
  input  logic [40:0] accumulator_carry,
  input  logic [3:0]  step,
  output logic [15:0] error,
  output logic [15:0] shifted,
  output logic        in_range,
  output logic        negative
);

  // Bits below 2**15 only feed the carry, the rounding constant being in
  // the preload
  logic [25:0] resolved;
  logic [14:0] unused_fraction;

  prefix_adder #(
    .WIDTH (41)
  ) u_adder (
    .first    (accumulator_sum),
    .second   (accumulator_carry),
    .carry_in (1'b0),
    .sum      ({resolved, unused_fraction})
  );

  // Saturation test and step shift side by side, after the adder
  assign in_range = resolved[25:15] == 11'h000 || resolved[25:15] == 11'h7FF;
  assign negative = resolved[25];
  assign shifted = $signed(resolved[15:0]) >>> step;

  assign error = in_range ? resolved[15:0] : {negative, {15{!negative}}};

endmodule
