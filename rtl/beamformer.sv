// ============================================================================
// beamformer.sv  Transmit set and constrained weight update
// ============================================================================

module beamformer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        error_valid,
  input  logic [1:0]  error_element,
  input  logic [15:0] error_i,
  input  logic [15:0] error_q,
  input  logic        update_start,
  input  logic        clear_start,
  input  logic [63:0] donor_i,
  input  logic [63:0] donor_q,
  input  logic [63:0] steer_i,
  input  logic [63:0] steer_q,
  input  logic [3:0]  step_b,
  input  logic        steer_adapt,
  output logic        tx_valid,
  output logic [63:0] tx_i,
  output logic [63:0] tx_q,
  output logic [63:0] weight_i,
  output logic [63:0] weight_q
);

  // ==========================================================================
  // Update sequence
  // ==========================================================================

  // Phase p is cycle update_start + p. Each step loads its operands in the
  // phase below, multiplies one phase later, resolves two phases later and
  // finishes three phases later. Step 4 takes two passes, one phase apart.
  localparam logic [5:0] STEP1_LOAD   = 6'd1;
  localparam logic [5:0] STEP2_LOAD   = 6'd5;
  localparam logic [5:0] STEP3_LOAD   = 6'd9;
  localparam logic [5:0] STEP4_LOAD   = 6'd13;
  localparam logic [5:0] STEP4_FINISH = 6'd17;
  localparam logic [5:0] WEIGHT_LOAD  = 6'd36;
  localparam logic [5:0] STEP5_LOAD   = 6'd37;
  localparam logic [5:0] LAST_PHASE   = 6'd43;

  logic [5:0] phase;
  logic [5:0] phase_next;

  // A clear starts at step 5, because its weights are loaded in its first cycle
  always_comb begin
    if (clear_start) begin
      phase_next = STEP5_LOAD;
    end else if (update_start) begin
      phase_next = STEP1_LOAD;
    end else if (phase == '0 || phase == LAST_PHASE) begin
      phase_next = '0;
    end else begin
      phase_next = phase + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // Copies for the update
  logic [3:0] step_b_copy;
  logic       steer_adapt_copy;

  always_ff @(posedge clk) begin
    if (update_start) begin
      step_b_copy <= step_b;
      steer_adapt_copy <= steer_adapt;
    end
  end

  // Transmit set window, from the first error to update_start
  logic       transmit_window;
  logic       error_valid_delayed;
  logic [1:0] error_element_delayed;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      transmit_window <= 1'b0;
      error_valid_delayed <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      transmit_window <= (transmit_window || error_valid) && !update_start;
      error_valid_delayed <= error_valid;
      tx_valid <= update_start;
    end
  end

  always_ff @(posedge clk) begin
    error_element_delayed <= error_element;
  end

  // ==========================================================================
  // Unit controls
  // ==========================================================================

  // Each unit decodes its own controls from the next phase, so that no
  // control register drives all four units across the band
  logic [1:0] shared_index;

  always_ff @(posedge clk) begin
    shared_index <= 2'(phase_next - STEP5_LOAD);
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic        unit_enable;
  logic [3:0]  unit_clock;
  logic [35:0] result_i [4];
  logic [35:0] result_q [4];
  logic [15:0] unit_weight_i [4];
  logic [15:0] unit_weight_q [4];
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic [19:0] gain_error_i;
  logic [19:0] gain_error_q;
  logic [15:0] shared_weight_i;
  logic [15:0] shared_weight_q;

  assign unit_enable = error_valid || transmit_window || update_start || clear_start || phase != '0
                       || !core_rst_n;
  assign shared_weight_i = unit_weight_i[shared_index];
  assign shared_weight_q = unit_weight_q[shared_index];

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    logic       load_weight;
    logic       load_z;
    logic       load_donor;
    logic       load_shared_weight;
    logic       load_conjugate;
    logic       load_error;
    logic       load_candidate;
    logic       load_gain_high;
    logic       load_gain_low;
    logic       load_steer;
    logic       result_enable;
    logic       result_accumulate;
    logic       result_shift;
    logic       round_enable;
    logic [4:0] round_position;
    logic       finish_weight;
    logic       finish_candidate;
    logic [3:0] finish_shift;
    logic       candidate_enable;
    logic       matrix_enable;
    logic [1:0] matrix_write_index;
    logic       weight_enable;
    logic       weight_load;
    logic       transmit_load;

    beamformer_control #(
      .STEP1_LOAD   (STEP1_LOAD),
      .STEP2_LOAD   (STEP2_LOAD),
      .STEP3_LOAD   (STEP3_LOAD),
      .STEP4_LOAD   (STEP4_LOAD),
      .STEP4_FINISH (STEP4_FINISH),
      .WEIGHT_LOAD  (WEIGHT_LOAD),
      .STEP5_LOAD   (STEP5_LOAD),
      .LAST_PHASE   (LAST_PHASE)
    ) u_control (
      .clk                (clk),
      .core_rst_n         (core_rst_n),
      .phase_next         (phase_next),
      .transmit_resolve   (error_valid_delayed),
      .error_element      (error_element_delayed),
      .step_b             (step_b_copy),
      .steer_adapt        (steer_adapt_copy),
      .load_weight        (load_weight),
      .load_z             (load_z),
      .load_donor         (load_donor),
      .load_shared_weight (load_shared_weight),
      .load_conjugate     (load_conjugate),
      .load_error         (load_error),
      .load_candidate     (load_candidate),
      .load_gain_high     (load_gain_high),
      .load_gain_low      (load_gain_low),
      .load_steer         (load_steer),
      .result_enable      (result_enable),
      .result_accumulate  (result_accumulate),
      .result_shift       (result_shift),
      .round_enable       (round_enable),
      .round_position     (round_position),
      .finish_weight      (finish_weight),
      .finish_candidate   (finish_candidate),
      .finish_shift       (finish_shift),
      .candidate_enable   (candidate_enable),
      .matrix_enable      (matrix_enable),
      .matrix_write_index (matrix_write_index),
      .weight_enable      (weight_enable)
    );

    // The units have no reset, so a core reset that meets a load must block
    // it here: the transmit set's load in f = 263, which would otherwise put
    // the abandoned frame's set on tx_i and tx_q, and the weights' load in
    // f = 299, which would otherwise complete the abandoned update
    assign transmit_load = update_start && core_rst_n;
    assign weight_load = weight_enable && core_rst_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (unit_enable),
      .test_enable (scan_en),
      .gated_clk   (unit_clock[unit])
    );

    beamformer_unit u_unit (
      .clk                (unit_clock[unit]),
      .error_i            (error_i),
      .error_q            (error_q),
      .error_capture      (error_valid && error_element == 2'(unit)),
      .donor_i            (donor_i[16*unit+:16]),
      .donor_q            (donor_q[16*unit+:16]),
      .steer_i            (steer_i[16*unit+:16]),
      .steer_q            (steer_q[16*unit+:16]),
      .configuration_copy (update_start || clear_start),
      .clear              (clear_start),
      .z_i                (z_i),
      .z_q                (z_q),
      .gain_error_i       (gain_error_i),
      .gain_error_q       (gain_error_q),
      .shared_weight_i    (shared_weight_i),
      .shared_weight_q    (shared_weight_q),
      .load_matrix        (error_valid),
      .matrix_read_index  (error_element),
      .load_weight        (load_weight),
      .load_z             (load_z),
      .load_donor         (load_donor),
      .load_shared_weight (load_shared_weight),
      .load_conjugate     (load_conjugate),
      .load_error_input   (error_valid),
      .load_error         (load_error),
      .load_candidate     (load_candidate),
      .load_gain_high     (load_gain_high),
      .load_gain_low      (load_gain_low),
      .load_steer         (load_steer),
      .result_enable      (result_enable),
      .result_accumulate  (result_accumulate),
      .result_shift       (result_shift),
      .round_enable       (round_enable),
      .round_position     (round_position),
      .finish_weight      (finish_weight),
      .finish_candidate   (finish_candidate),
      .finish_shift       (finish_shift),
      .candidate_enable   (candidate_enable),
      .matrix_enable      (matrix_enable),
      .matrix_write_index (matrix_write_index),
      .transmit_enable    (transmit_load),
      .weight_enable      (weight_load),
      .result_i           (result_i[unit]),
      .result_q           (result_q[unit]),
      .weight_i           (unit_weight_i[unit]),
      .weight_q           (unit_weight_q[unit]),
      .transmit_i         (tx_i[16*unit+:16]),
      .transmit_q         (tx_q[16*unit+:16])
    );

    assign weight_i[16*unit+:16] = unit_weight_i[unit];
    assign weight_q[16*unit+:16] = unit_weight_q[unit];
  end

  // ==========================================================================
  // Sum over the four elements
  // ==========================================================================

  // Steps 1 and 3 sum one product from each unit and round at bit 15. The
  // register shares the gate of unit 0, whose enable covers both sums.
  localparam logic [35:0] ROUND_HALF = 36'd1 << 14;

  function automatic logic [1:0][35:0] carry_save(
    logic [35:0] first,
    logic [35:0] second,
    logic [35:0] third
  );
    logic [34:0] majority;
    majority = (first[34:0] & second[34:0])
             | (first[34:0] & third[34:0])
             | (second[34:0] & third[34:0]);
    return {{majority, 1'b0}, first ^ second ^ third};
  endfunction

  logic [1:0][35:0] real_first;
  logic [1:0][35:0] real_second;
  logic [1:0][35:0] real_third;
  logic [1:0][35:0] imaginary_first;
  logic [1:0][35:0] imaginary_second;
  logic [1:0][35:0] imaginary_third;
  logic [20:0]      total_i;
  logic [20:0]      total_q;

  assign real_first = carry_save(result_i[0], result_i[1], result_i[2]);
  assign real_second = carry_save(real_first[0], real_first[1], result_i[3]);
  assign real_third = carry_save(real_second[0], real_second[1], ROUND_HALF);
  assign imaginary_first = carry_save(result_q[0], result_q[1], result_q[2]);
  assign imaginary_second = carry_save(imaginary_first[0], imaginary_first[1], result_q[3]);
  assign imaginary_third = carry_save(imaginary_second[0], imaginary_second[1], ROUND_HALF);

  // Only total >> 15 is kept
  always_ff @(posedge unit_clock[0]) begin
    total_i <= 21'((real_third[0] + real_third[1]) >> 15);
    total_q <= 21'((imaginary_third[0] + imaginary_third[1]) >> 15);
  end

  // z = sat16(total >> 15) for step 2
  function automatic logic [15:0] saturate(logic [20:0] value);
    if (value[20:15] == '0 || value[20:15] == '1) begin
      return value[15:0];
    end
    return value[20] ? 16'h8000 : 16'h7FFF;
  endfunction

  assign z_i = saturate(total_i);
  assign z_q = saturate(total_q);

  // c - 2**15 for step 4, which always fits 20 bits
  assign gain_error_i = {total_i[19:15] - 5'd1, total_i[14:0]};
  assign gain_error_q = total_q[19:0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(update_start && phase != '0))
        else $error("beamformer: update_start while an update runs");
      assert (!(clear_start && phase != '0))
        else $error("beamformer: clear_start while an update runs");
      assert (!(error_valid && phase != '0))
        else $error("beamformer: error while an update runs");
    end
  end

endmodule
