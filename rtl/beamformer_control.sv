// ============================================================================
// beamformer_control.sv  Update controls of one beamformer unit
// ============================================================================

module beamformer_control #(
  parameter logic [5:0] STEP1_LOAD   = 6'd1,
  parameter logic [5:0] STEP2_LOAD   = 6'd5,
  parameter logic [5:0] STEP3_LOAD   = 6'd9,
  parameter logic [5:0] STEP4_LOAD   = 6'd13,
  parameter logic [5:0] STEP4_FINISH = 6'd17,
  parameter logic [5:0] WEIGHT_LOAD  = 6'd36,
  parameter logic [5:0] STEP5_LOAD   = 6'd37,
  parameter logic [5:0] LAST_PHASE   = 6'd43
) (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic [5:0] phase_next,
  input  logic       transmit_resolve,
  input  logic [1:0] error_element,
  input  logic [3:0] step_b,
  input  logic       steer_adapt,
  // load stage
  output logic       load_weight,
  output logic       load_z,
  output logic       load_donor,
  output logic       load_shared_weight,
  output logic       load_conjugate,
  output logic       load_error,
  output logic       load_candidate,
  output logic       load_gain_high,
  output logic       load_gain_low,
  output logic       load_steer,
  // resolve stage
  output logic       result_enable,
  output logic       result_accumulate,
  output logic       result_shift,
  output logic       round_enable,
  output logic [4:0] round_position,
  // finish stage
  output logic       finish_weight,
  output logic       finish_candidate,
  output logic [3:0] finish_shift,
  output logic       candidate_enable,
  output logic       matrix_enable,
  output logic [1:0] matrix_write_index,
  output logic       weight_enable
);

  logic steering_next;
  logic steering_resolve_next;

  assign steering_next = phase_next >= STEP5_LOAD && phase_next <= STEP5_LOAD + 6'd3;
  assign steering_resolve_next = phase_next >= STEP5_LOAD + 6'd2 && phase_next <= STEP5_LOAD + 6'd5;

  // ==========================================================================
  // Enables, one cycle after their phase is decoded
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_weight <= 1'b0;
      load_z <= 1'b0;
      load_donor <= 1'b0;
      load_shared_weight <= 1'b0;
      load_conjugate <= 1'b0;
      load_error <= 1'b0;
      load_candidate <= 1'b0;
      load_gain_high <= 1'b0;
      load_gain_low <= 1'b0;
      load_steer <= 1'b0;
      result_enable <= 1'b0;
      result_accumulate <= 1'b0;
      result_shift <= 1'b0;
      round_enable <= 1'b0;
      finish_weight <= 1'b0;
      finish_candidate <= 1'b0;
      candidate_enable <= 1'b0;
      matrix_enable <= 1'b0;
      weight_enable <= 1'b0;
    end else begin
      // load stage
      load_weight <= phase_next == STEP1_LOAD;
      load_z <= phase_next == STEP2_LOAD;
      load_donor <= phase_next == STEP3_LOAD || phase_next == STEP4_LOAD
                    || phase_next == STEP4_LOAD + 6'd1;
      load_shared_weight <= steering_next;
      load_conjugate <= phase_next == STEP1_LOAD || phase_next == STEP2_LOAD || phase_next == STEP3_LOAD
                        || steering_next;
      load_error <= phase_next == STEP1_LOAD || phase_next == STEP2_LOAD;
      load_candidate <= phase_next == STEP3_LOAD;
      load_gain_high <= phase_next == STEP4_LOAD;
      load_gain_low <= phase_next == STEP4_LOAD + 6'd1;
      load_steer <= steering_next;

      // resolve stage
      result_enable <= transmit_resolve || steering_resolve_next
                       || phase_next == STEP1_LOAD + 6'd2 || phase_next == STEP2_LOAD + 6'd2
                       || phase_next == STEP3_LOAD + 6'd2 || phase_next == STEP4_LOAD + 6'd2
                       || phase_next == STEP4_LOAD + 6'd3;
      result_accumulate <= (transmit_resolve && error_element != 2'd0)
                           || phase_next == STEP4_LOAD + 6'd3;
      result_shift <= phase_next == STEP4_LOAD + 6'd3;
      round_enable <= (transmit_resolve && error_element == 2'd0) || steering_resolve_next
                      || phase_next == STEP2_LOAD + 6'd2 || phase_next == STEP4_LOAD + 6'd2;

      // finish stage
      finish_weight <= phase_next == STEP2_LOAD + 6'd3;
      finish_candidate <= phase_next == STEP4_FINISH;
      candidate_enable <= phase_next == STEP2_LOAD + 6'd3 || phase_next == STEP4_FINISH;
      matrix_enable <= phase_next >= STEP5_LOAD + 6'd3 && phase_next <= LAST_PHASE;
      weight_enable <= phase_next == WEIGHT_LOAD && steer_adapt;
    end
  end

  // ==========================================================================
  // Indices and shifts, without reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    matrix_write_index <= 2'(phase_next - (STEP5_LOAD + 6'd3));
    if (phase_next == STEP2_LOAD + 6'd2) begin
      round_position <= 5'd14 + 5'(step_b);
    end else if (phase_next == STEP4_LOAD + 6'd2) begin
      // 2 ahead of the shift by 15 is the 2**16 of rnd(..., 17)
      round_position <= 5'd1;
    end else begin
      round_position <= 5'd14;
    end
    if (phase_next == STEP2_LOAD + 6'd3) begin
      finish_shift <= step_b;
    end else if (phase_next == STEP4_FINISH) begin
      finish_shift <= 4'd2;
    end else begin
      finish_shift <= 4'd0;
    end
  end

endmodule
