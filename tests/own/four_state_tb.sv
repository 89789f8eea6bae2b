// ============================================================================
// four_state_tb.sv  Unknown-value check of the core from power-up
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam int    LANES         = 4;
  localparam int    RESET_CYCLES  = 4;
  localparam int    CLEAR_CYCLES  = 256;
  localparam int    FRAME_CYCLES  = 256;
  localparam int    ACK_TIMEOUT   = 400;
  localparam int    REPORT_LIMIT  = 20;
  localparam real   CLK_HALF      = 6.6665;
  localparam real   REG_CLK_HALF  = 20.0;
  localparam real   REG_CLK_PHASE = 7.3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        rx_valid;
  logic [47:0] rx_i;
  logic [47:0] rx_q;
  logic        tx_valid;
  logic [63:0] tx_i;
  logic [63:0] tx_q;

  zaurak_ics dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rx_valid  (rx_valid),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .tx_valid  (tx_valid),
    .tx_i      (tx_i),
    .tx_q      (tx_q)
  );

  // Clocks, asynchronous to each other
  always #(CLK_HALF) clk = !clk;

  initial begin
    #(REG_CLK_PHASE);
    forever #(REG_CLK_HALF) reg_clk = !reg_clk;
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // Chip selects and write enables of every store, as the macros see them
  logic [LANES-1:0] coefficient_csb0;
  logic [LANES-1:0] coefficient_web0;
  logic [LANES-1:0] coefficient_csb1;
  logic [LANES-1:0] reference_csb0;
  logic [LANES-1:0] reference_web0;
  logic [LANES-1:0] reference_csb1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pins
    assign coefficient_csb0[lane] = dut.g_lane[lane].u_lane.u_coef_store.u_macro.csb0;
    assign coefficient_web0[lane] = dut.g_lane[lane].u_lane.u_coef_store.u_macro.web0;
    assign coefficient_csb1[lane] = dut.g_lane[lane].u_lane.u_coef_store.u_macro.csb1;
    assign reference_csb0[lane] = dut.g_lane[lane].u_lane.u_ref_store.u_macro.csb0;
    assign reference_web0[lane] = dut.g_lane[lane].u_lane.u_ref_store.u_macro.web0;
    assign reference_csb1[lane] = dut.g_lane[lane].u_lane.u_ref_store.u_macro.csb1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Windows open in the first cycle after each power-up reset ends, that is
  // the cycle in which the reset synchronizer's output is high
  logic core_window = 1'b0;
  logic data_window = 1'b0;
  logic port_window = 1'b0;

  int unknowns = 0;
  int core_cycles = 0;
  int port_cycles = 0;
  int transmits = 0;
  int transmits_checked = 0;
  int reads = 0;
  int writes = 0;
  int strobes = 0;

  task automatic report_unknown(input string name, input logic [127:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("UNKNOWN %t %s = %0h", $realtime, name, value);
  endtask

  always @(negedge clk) begin
    if (core_window) begin
      core_cycles++;
      if ($isunknown(tx_valid))
        report_unknown("tx_valid", tx_valid);
      if ($isunknown(scan_out))
        report_unknown("scan_out", scan_out);
      if ($isunknown(coefficient_csb0))
        report_unknown("coefficient store csb0", coefficient_csb0);
      if ($isunknown(coefficient_web0))
        report_unknown("coefficient store web0", coefficient_web0);
      if ($isunknown(coefficient_csb1))
        report_unknown("coefficient store csb1", coefficient_csb1);
      if ($isunknown(reference_csb0))
        report_unknown("reference store csb0", reference_csb0);
      if ($isunknown(reference_web0))
        report_unknown("reference store web0", reference_web0);
      if ($isunknown(reference_csb1))
        report_unknown("reference store csb1", reference_csb1);
    end
    if (data_window) begin
      if ($isunknown(tx_i))
        report_unknown("tx_i", tx_i);
      if ($isunknown(tx_q))
        report_unknown("tx_q", tx_q);
      if (tx_valid === 1'b1)
        transmits_checked++;
    end
    if (tx_valid === 1'b1)
      transmits++;
  end

  always @(negedge reg_clk) begin
    if (port_window) begin
      port_cycles++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", reg_ack);
      if ($isunknown(reg_rdata))
        report_unknown("reg_rdata", reg_rdata);
      if ($isunknown(scan_out))
        report_unknown("scan_out", scan_out);
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  task automatic host_access(input logic write, input logic [7:0] address,
                             input logic [15:0] data);
    int waited;

    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'(($urandom));
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      $display("FAIL %t no acknowledge for address %h", $realtime, address);
    else if (write)
      writes++;
    else
      reads++;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      $display("FAIL %t acknowledge stuck for address %h", $realtime, address);
  endtask

  task automatic host_read(input logic [7:0] address);
    host_access(1'b0, address, 16'h0000);
  endtask

  task automatic host_write(input logic [7:0] address, input logic [15:0] data);
    host_access(1'b1, address, data);
  endtask

  // Register-port reset alone, in the middle of a read
  task automatic port_reset_mid_handshake(input logic [7:0] address);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge reg_clk);
    reg_req = 1'b0;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // ==========================================================================
  // Receive samples
  // ==========================================================================

  task automatic new_samples;
    rx_i = {$urandom, $urandom};
    rx_q = {$urandom, $urandom};
  endtask

  task automatic send_frames(input int count, input int spacing);
    repeat (count) begin
      @(negedge clk);
      rx_valid = 1'b1;
      new_samples();
      strobes++;
      @(negedge clk);
      rx_valid = 1'b0;
      new_samples();
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  // Core reset alone, whatever the frame is doing
  task automatic core_reset_alone;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Power-up resets; the reset released first differs between scenarios
  task automatic power_up(input int core_reset_cycles, input int port_reset_cycles);
    fork
      begin
        repeat (core_reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        core_window = 1'b1;
        @(posedge clk);
        data_window = 1'b1;
      end
      begin
        repeat (port_reset_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        port_window = 1'b1;
      end
    join
  endtask

  // Configuration during the clear pass; CONTROL waits for its end
  task automatic configure;
    host_read(8'h00);
    host_read(8'h01);
    host_write(8'h03, 16'h0053);
    for (int element = 0; element < 4; element++) begin
      host_write(8'h08 + 8'(2 * element), 16'h5A82);
      host_write(8'h09 + 8'(2 * element), 16'hA57E);
      host_write(8'h10 + 8'(2 * element), 16'h7FFF);
      host_write(8'h11 + 8'(2 * element), 16'h0000);
    end
    host_write(8'h01, 16'h0007);
    host_read(8'h02);
  endtask

  // Frames from idle and back to back, an overrun, reads and a boundary write
  task automatic traffic;
    power_up(RESET_CYCLES, RESET_CYCLES + 3);
    configure();
    fork
      begin
        send_frames(1, FRAME_CYCLES);
        send_frames(1, 100);
        send_frames(1, FRAME_CYCLES + 80);
      end
      begin
        repeat (20) @(negedge reg_clk);
        host_read(8'h02);
        host_read(8'h20);
        host_write(8'h03, 16'h0064);
        host_read(8'h18);
        host_read(8'h1F);
      end
    join
    host_write(8'h02, 16'h0004);
    host_read(8'h02);
  endtask

  // Host clear asked for in mid-frame, which waits for the tail
  task automatic host_clear;
    power_up(RESET_CYCLES + 20, RESET_CYCLES);
    configure();
    fork
      send_frames(1, FRAME_CYCLES + 80);
      begin
        repeat (30) @(negedge reg_clk);
        host_write(8'h01, 16'h000F);
        host_read(8'h01);
        host_read(8'h19);
      end
    join
    repeat (CLEAR_CYCLES) @(negedge clk);
    send_frames(1, FRAME_CYCLES + 80);
    host_read(8'h20);
  endtask

  // Core reset alone in mid-frame with a read waiting through it, then a
  // register-port reset alone in mid-handshake while a frame runs
  task automatic resets;
    power_up(RESET_CYCLES, RESET_CYCLES);
    configure();
    fork
      send_frames(1, FRAME_CYCLES + 80);
      begin
        repeat (150) @(negedge clk);
        core_reset_alone();
      end
      begin
        repeat (148) @(negedge clk);
        host_read(8'h20);
      end
    join
    host_write(8'h01, 16'h0003);
    fork
      send_frames(1, FRAME_CYCLES + 80);
      begin
        port_reset_mid_handshake(8'h20);
        host_read(8'h20);
        host_read(8'h1C);
      end
    join
  endtask

  initial begin
    // A packed name, since Icarus takes no string variable in $value$plusargs
    logic [8*16-1:0] scenario;

    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 16'h0000;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rx_valid = 1'b0;
    rx_i = 48'h0;
    rx_q = 48'h0;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "traffic";
    if (scenario == "traffic")
      traffic();
    else if (scenario == "host_clear")
      host_clear();
    else if (scenario == "resets")
      resets();
    else
      $display("FAIL unknown scenario %0s", scenario);
    repeat (100) @(negedge clk);

    $display("SUMMARY scenario=%0s core_cycles=%0d port_cycles=%0d strobes=%0d transmits=%0d transmits_checked=%0d reads=%0d writes=%0d unknowns=%0d",
             scenario, core_cycles, port_cycles, strobes, transmits, transmits_checked, reads, writes, unknowns);
    $finish;
  end

  // Watchdog
  initial begin
    #(5ms);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
