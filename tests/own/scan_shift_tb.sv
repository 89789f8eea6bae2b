// ============================================================================
// scan_shift_tb.sv  Shift-mode simulation of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int         CYCLES        = 1000,
  parameter logic [7:0] ON_REG_CLK    = 8'h80,
  parameter int         SEED          = 1
);

  localparam int  CHAINS        = 8;
  localparam real HALF_PERIOD   = 25.0;
  localparam real REG_CLK_PHASE = 12.5;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        tx_valid;
  logic [63:0] tx_i;
  logic [63:0] tx_q;

  zaurak_ics dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'h00),
    .reg_wdata (16'h0000),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rx_valid  (1'b0),
    .rx_i      (48'h0),
    .rx_q      (48'h0),
    .tx_valid  (tx_valid),
    .tx_i      (tx_i),
    .tx_q      (tx_q)
  );

  // Both clocks at the shift period. reg_clk lags by a quarter period, so a
  // chain that mixed the clocks would shift a bit too far in one cycle.
  always #(HALF_PERIOD) clk = !clk;

  initial begin
    #(REG_CLK_PHASE);
    forever #(HALF_PERIOD) reg_clk = !reg_clk;
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Each chain takes its bit at the falling edge of its own clock and its
  // scan output is read there too, half a period after the shift
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  int                cycle [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire        chain_clock = ON_REG_CLK[chain] ? reg_clk : clk;
    logic [31:0] state = 32'h9E37_79B9 ^ (32'(SEED) << 8) ^ 32'(chain + 1);

    initial cycle[chain] = 0;

    always @(negedge chain_clock) begin
      if (cycle[chain] < CYCLES) begin
        seen[chain][cycle[chain]] = scan_out[chain];
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[chain][cycle[chain]] = state[0];
        scan_in[chain] = state[0];
        cycle[chain]++;
      end
    end
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  // Bit k of each record is shift cycle k, printed from the last cycle down
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      wait (cycle[chain] == CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SENT %0d %b", chain, sent[chain]);
      $display("SEEN %0d %b", chain, seen[chain]);
    end
    $display("DONE %0d", CYCLES);
    $finish;
  end

endmodule
