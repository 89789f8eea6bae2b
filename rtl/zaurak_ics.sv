// ============================================================================
// zaurak_ics.sv  Feedback-cancelling beamformer core, top level
// ============================================================================

module zaurak_ics #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        rx_valid,
  input  logic [47:0] rx_i,
  input  logic [47:0] rx_q,
  output logic        tx_valid,
  output logic [63:0] tx_i,
  output logic [63:0] tx_q
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  reset_synchronizer u_port_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_sync_n (port_rst_n)
  );

  // Chains are stitched after synthesis
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'h00;

  // ==========================================================================
  // Register port and configuration
  // ==========================================================================

  logic        core_req;
  logic        core_we;
  logic [7:0]  core_addr;
  logic [15:0] core_wdata;
  logic        core_ack;
  logic [15:0] core_rdata;

  register_port u_register_port (
    .reg_clk    (reg_clk),
    .port_rst_n (port_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  logic        busy;
  logic        boundary;
  logic        ready;
  logic        clear_active;
  logic        frame_accept;
  logic        overrun_set;
  logic [63:0] weight_i;
  logic [63:0] weight_q;
  logic        run;
  logic        adapt;
  logic        steer_adapt;
  logic [7:0]  step;
  logic [63:0] donor_i;
  logic [63:0] donor_q;
  logic [63:0] steer_i;
  logic [63:0] steer_q;
  logic        control_waiting;
  logic        clear_request;

  control_registers u_control_registers (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .core_req        (core_req),
    .core_we         (core_we),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .busy            (busy),
    .boundary        (boundary),
    .ready           (ready),
    .clear_active    (clear_active),
    .frame_accept    (frame_accept),
    .overrun_set     (overrun_set),
    .weight_i        (weight_i),
    .weight_q        (weight_q),
    .run             (run),
    .adapt           (adapt),
    .steer_adapt     (steer_adapt),
    .step            (step),
    .donor_i         (donor_i),
    .donor_q         (donor_q),
    .steer_i         (steer_i),
    .steer_q         (steer_q),
    .control_waiting (control_waiting),
    .clear_request   (clear_request)
  );

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================

  logic        update_start;
  logic        clear_start;
  logic        read_valid;
  logic [7:0]  read_slot;
  logic [5:0]  read_reference;
  logic        configuration_copy;
  logic        store_clear;
  logic        transmit_write;
  logic [7:0]  store_write_address;
  logic [31:0] store_write_data;
  logic [47:0] receive_i;
  logic [47:0] receive_q;
  logic        sum_active;
  logic        sum_first;
  logic        sum_last;
  logic [1:0]  sum_element;
  logic        error_load;
  logic [1:0]  error_load_element;
  logic        update_rotate;
  logic        back_to_back;

  frame_sequencer u_frame_sequencer (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .rx_valid            (rx_valid),
    .rx_i                (rx_i),
    .rx_q                (rx_q),
    .run                 (run),
    .control_waiting     (control_waiting),
    .clear_request       (clear_request),
    .busy                (busy),
    .boundary            (boundary),
    .ready               (ready),
    .clear_active        (clear_active),
    .frame_accept        (frame_accept),
    .overrun_set         (overrun_set),
    .tx_i                (tx_i),
    .tx_q                (tx_q),
    .update_start        (update_start),
    .clear_start         (clear_start),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_reference      (read_reference),
    .configuration_copy  (configuration_copy),
    .store_clear         (store_clear),
    .transmit_write      (transmit_write),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .receive_i           (receive_i),
    .receive_q           (receive_q),
    .sum_active          (sum_active),
    .sum_first           (sum_first),
    .sum_last            (sum_last),
    .sum_element         (sum_element),
    .error_load          (error_load),
    .error_load_element  (error_load_element),
    .update_rotate       (update_rotate),
    .back_to_back        (back_to_back)
  );

  // ==========================================================================
  // MAC lanes
  // ==========================================================================

  logic [15:0]            scaled_error_i;
  logic [15:0]            scaled_error_q;
  logic [LANES-1:0][32:0] product_i_sum;
  logic [LANES-1:0][32:0] product_i_carry;
  logic [LANES-1:0][32:0] product_q_sum;
  logic [LANES-1:0][32:0] product_q_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane #(
      .LANE (lane)
    ) u_lane (
      .clk                 (clk),
      .core_rst_n          (core_rst_n),
      .scan_en             (scan_en),
      .read_valid          (read_valid),
      .read_slot           (read_slot),
      .read_reference      (read_reference),
      .configuration_copy  (configuration_copy),
      .adapt               (adapt),
      .store_clear         (store_clear),
      .transmit_write      (transmit_write),
      .store_write_address (store_write_address),
      .store_write_data    (store_write_data),
      .scaled_error_i      (scaled_error_i),
      .scaled_error_q      (scaled_error_q),
      .product_i_sum       (product_i_sum[lane]),
      .product_i_carry     (product_i_carry[lane]),
      .product_q_sum       (product_q_sum[lane]),
      .product_q_carry     (product_q_carry[lane])
    );
  end

  // ==========================================================================
  // Error unit
  // ==========================================================================

  logic        error_valid;
  logic [1:0]  error_element;
  logic [15:0] error_i;
  logic [15:0] error_q;

  error_unit #(
    .LANES (LANES)
  ) u_error_unit (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .product_i_sum      (product_i_sum),
    .product_i_carry    (product_i_carry),
    .product_q_sum      (product_q_sum),
    .product_q_carry    (product_q_carry),
    .receive_i          (receive_i),
    .receive_q          (receive_q),
    .sum_active         (sum_active),
    .sum_first          (sum_first),
    .sum_last           (sum_last),
    .sum_element        (sum_element),
    .error_load         (error_load),
    .error_load_element (error_load_element),
    .update_rotate      (update_rotate),
    .back_to_back       (back_to_back),
    .configuration_copy (configuration_copy),
    .clear_start        (clear_start),
    .step_c             (step[3:0]),
    .scaled_error_i     (scaled_error_i),
    .scaled_error_q     (scaled_error_q),
    .error_valid        (error_valid),
    .error_element      (error_element),
    .error_i            (error_i),
    .error_q            (error_q)
  );

  // ==========================================================================
  // Beamformer
  // ==========================================================================

  beamformer u_beamformer (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .error_valid   (error_valid),
    .error_element (error_element),
    .error_i       (error_i),
    .error_q       (error_q),
    .update_start  (update_start),
    .clear_start   (clear_start),
    .donor_i       (donor_i),
    .donor_q       (donor_q),
    .steer_i       (steer_i),
    .steer_q       (steer_q),
    .step_b        (step[7:4]),
    .steer_adapt   (steer_adapt),
    .tx_valid      (tx_valid),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .weight_i      (weight_i),
    .weight_q      (weight_q)
  );

endmodule
