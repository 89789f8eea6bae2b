// ============================================================================
// synchronizer.sv  Two-stage level synchronizer
// ============================================================================

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // No reset, so a level that waited through a reset is seen as soon as it ends
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
