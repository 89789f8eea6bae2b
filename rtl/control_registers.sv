// ============================================================================
// control_registers.sv  Register file in the core clock domain
// ============================================================================

module control_registers (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Handshake
  input  logic        core_req,
  input  logic        core_we,
  input  logic [7:0]  core_addr,
  input  logic [15:0] core_wdata,
  output logic        core_ack,
  output logic [15:0] core_rdata,

  // Frame sequencer
  input  logic        busy,
  input  logic        boundary,
  input  logic        ready,
  input  logic        clear_active,
  input  logic        frame_accept,
  input  logic        overrun_set,

  // Weights for read-back
  input  logic [63:0] weight_i,
  input  logic [63:0] weight_q,

  // Configuration
  output logic        run,
  output logic        adapt,
  output logic        steer_adapt,
  output logic [7:0]  step,
  output logic [63:0] donor_i,
  output logic [63:0] donor_q,
  output logic [63:0] steer_i,
  output logic [63:0] steer_q,
  output logic        control_waiting,
  output logic        clear_request
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h02;
  localparam logic [7:0]  ADDRESS_STEP    = 8'h03;
  localparam logic [7:0]  ADDRESS_FRAMES  = 8'h20;

  // Tables of four complex words, selected by address bits 7:3
  localparam logic [4:0]  TABLE_DONOR     = 5'h01;
  localparam logic [4:0]  TABLE_STEER     = 5'h02;
  localparam logic [4:0]  TABLE_WEIGHT    = 5'h03;

  localparam logic [15:0] DESIGN_ID       = 16'h7A01;
  localparam logic [7:0]  STEP_RESET      = 8'h88;
  localparam logic [63:0] UNIT_REAL       = {4{16'h7FFF}};

  logic       select_control;
  logic       select_status;
  logic       select_step;
  logic       select_donor;
  logic       select_steer;
  logic [1:0] element;

  assign select_control = core_addr == ADDRESS_CONTROL;
  assign select_status = core_addr == ADDRESS_STATUS;
  assign select_step = core_addr == ADDRESS_STEP;
  assign select_donor = core_addr[7:3] == TABLE_DONOR;
  assign select_steer = core_addr[7:3] == TABLE_STEER;
  assign element = core_addr[2:1];

  // ==========================================================================
  // Core side of the handshake
  // ==========================================================================

  logic       ack_core;
  logic [3:0] settle_count;
  logic       settled;
  logic       request_seen;
  logic       stopping;
  logic       write_allowed;
  logic       write_applied;
  logic       read_served;

  // After a core reset the core may still see a request that it served
  // before the reset and whose withdrawal has not crossed back yet. It
  // serves nothing for 15 cycles, longer than that round trip, so a read is
  // never answered twice. Writes also wait for the clear pass.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      settle_count <= 4'd0;
    else if (!settled)
      settle_count <= settle_count + 4'd1;
  end

  assign settled = settle_count == 4'd15;

  // A request waits through a core reset and is seen once the core has settled
  assign request_seen = core_req && !ack_core && core_rst_n && settled;

  // A clear, or run going from 1 to 0, waits for an idle core and holds off
  // the strobes meanwhile. Every other write also takes the frame boundary.
  assign stopping = select_control && (core_wdata[3] || (run && !core_wdata[0]));
  assign write_allowed = stopping ? !busy : !busy || boundary;
  assign write_applied = request_seen && core_we && write_allowed;
  assign read_served = request_seen && !core_we;

  assign control_waiting = request_seen && core_we && stopping;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ack_core <= 1'b0;
    else if (!core_req)
      ack_core <= 1'b0;
    else if (read_served || write_applied)
      ack_core <= 1'b1;
  end

  assign core_ack = ack_core;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic write_control;
  logic write_status;
  logic write_step;
  logic write_donor;
  logic write_steer;
  logic configuration_enable;
  logic configuration_clk;

  assign write_control = write_applied && select_control;
  assign write_status = write_applied && select_status;
  assign write_step = write_applied && select_step;
  assign write_donor = write_applied && select_donor;
  assign write_steer = write_applied && select_steer;
  assign clear_request = write_control && core_wdata[3];

  // Open in reset as well, or the registers would keep their old values
  assign configuration_enable = write_applied || !core_rst_n;

  clock_gate u_configuration_gate (
    .clk         (clk),
    .enable      (configuration_enable),
    .test_enable (scan_en),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      adapt <= 1'b0;
      steer_adapt <= 1'b0;
      step <= STEP_RESET;
      donor_i <= UNIT_REAL;
      donor_q <= '0;
      steer_i <= UNIT_REAL;
      steer_q <= '0;
    end
    else begin
      if (write_control) begin
        run <= core_wdata[0];
        adapt <= core_wdata[1];
        steer_adapt <= core_wdata[2];
      end

      if (write_step)
        step <= core_wdata[7:0];

      for (int index = 0; index < 4; index++) begin
        if (write_donor && !core_addr[0] && element == 2'(index))
          donor_i[16*index +: 16] <= core_wdata;
        if (write_donor && core_addr[0] && element == 2'(index))
          donor_q[16*index +: 16] <= core_wdata;
        if (write_steer && !core_addr[0] && element == 2'(index))
          steer_i[16*index +: 16] <= core_wdata;
        if (write_steer && core_addr[0] && element == 2'(index))
          steer_q[16*index +: 16] <= core_wdata;
      end
    end
  end

  // ==========================================================================
  // Status and frame count
  // ==========================================================================

  logic        overrun;
  logic [15:0] frames;

  // A dropped strobe in the same cycle wins over the clearing write
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      overrun <= 1'b0;
    else if (overrun_set)
      overrun <= 1'b1;
    else if (write_status && core_wdata[2])
      overrun <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      frames <= 16'h0000;
    else if (frame_accept)
      frames <= frames + 16'h0001;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] table_value;
  logic [15:0] read_value;

  always_comb begin
    case (core_addr[7:3])
      TABLE_DONOR:  table_value = core_addr[0] ? donor_q[16*element +: 16] : donor_i[16*element +: 16];
      TABLE_STEER:  table_value = core_addr[0] ? steer_q[16*element +: 16] : steer_i[16*element +: 16];
      TABLE_WEIGHT: table_value = core_addr[0] ? weight_q[16*element +: 16] : weight_i[16*element +: 16];
      default:      table_value = 16'h0000;
    endcase
  end

  // CLAMP and every unused address fall through to the table's zero
  always_comb begin
    case (core_addr)
      ADDRESS_ID:      read_value = DESIGN_ID;
      ADDRESS_CONTROL: read_value = {12'h000, clear_active, steer_adapt, adapt, run};
      ADDRESS_STATUS:  read_value = {13'h0000, overrun, busy, ready};
      ADDRESS_STEP:    read_value = {8'h00, step};
      ADDRESS_FRAMES:  read_value = frames;
      default:         read_value = table_value;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_served)
      core_rdata <= read_value;
  end

endmodule
