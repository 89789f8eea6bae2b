// ============================================================================
// beamformer_unit.sv  Complex MAC unit with its weight and matrix
// ============================================================================

module beamformer_unit (
  input  logic        clk,
  // cancelled signal
  input  logic [15:0] error_i,
  input  logic [15:0] error_q,
  input  logic        error_capture,
  // live configuration of this unit's element
  input  logic [15:0] donor_i,
  input  logic [15:0] donor_q,
  input  logic [15:0] steer_i,
  input  logic [15:0] steer_q,
  input  logic        configuration_copy,
  input  logic        clear,
  // operands shared by the four units
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  input  logic [19:0] gain_error_i,
  input  logic [19:0] gain_error_q,
  input  logic [15:0] shared_weight_i,
  input  logic [15:0] shared_weight_q,
  // load stage
  input  logic        load_matrix,
  input  logic [1:0]  matrix_read_index,
  input  logic        load_weight,
  input  logic        load_z,
  input  logic        load_donor,
  input  logic        load_shared_weight,
  input  logic        load_conjugate,
  input  logic        load_error_input,
  input  logic        load_error,
  input  logic        load_candidate,
  input  logic        load_gain_high,
  input  logic        load_gain_low,
  input  logic        load_steer,
  // resolve stage
  input  logic        result_enable,
  input  logic        result_accumulate,
  input  logic        result_shift,
  input  logic        round_enable,
  input  logic [4:0]  round_position,
  // finish stage
  input  logic        finish_weight,
  input  logic        finish_candidate,
  input  logic [3:0]  finish_shift,
  input  logic        candidate_enable,
  input  logic        matrix_enable,
  input  logic [1:0]  matrix_write_index,
  input  logic        transmit_enable,
  input  logic        weight_enable,
  // results
  output logic [35:0] result_i,
  output logic [35:0] result_q,
  output logic [15:0] weight_i,
  output logic [15:0] weight_q,
  output logic [15:0] transmit_i,
  output logic [15:0] transmit_q
);

  localparam int WIDTH         = 16;
  localparam int PRODUCT_WIDTH = 36;

  function automatic logic [15:0] saturate(logic [21:0] value);
    if (value[21:15] == '0 || value[21:15] == '1) begin
      return value[15:0];
    end
    return value[21] ? 16'h8000 : 16'h7FFF;
  endfunction

  // ==========================================================================
  // Stores
  // ==========================================================================

  logic [15:0]      error_own_i;
  logic [15:0]      error_own_q;
  logic [15:0]      donor_copy_i;
  logic [15:0]      donor_copy_q;
  logic [15:0]      steer_copy_i;
  logic [15:0]      steer_copy_q;
  logic [15:0]      candidate_i;
  logic [15:0]      candidate_q;
  logic [3:0][15:0] matrix_i;
  logic [3:0][15:0] matrix_q;

  always_ff @(posedge clk) begin
    if (error_capture) begin
      error_own_i <= error_i;
      error_own_q <= error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (configuration_copy) begin
      donor_copy_i <= donor_i;
      donor_copy_q <= donor_q;
      steer_copy_i <= steer_i;
      steer_copy_q <= steer_q;
    end
  end

  // ==========================================================================
  // Load stage
  // ==========================================================================

  logic [15:0]      recoded_i;
  logic [15:0]      recoded_q;
  logic [WIDTH-1:0] multiplicand_next_i;
  logic [WIDTH-1:0] multiplicand_next_q;

  assign recoded_i = ({16{load_matrix}} & matrix_i[matrix_read_index])
                   | ({16{load_weight}} & weight_i)
                   | ({16{load_z}} & z_i)
                   | ({16{load_donor}} & donor_copy_i)
                   | ({16{load_shared_weight}} & shared_weight_i);
  assign recoded_q = ({16{load_matrix}} & matrix_q[matrix_read_index])
                   | ({16{load_weight}} & weight_q)
                   | ({16{load_z}} & z_q)
                   | ({16{load_donor}} & donor_copy_q)
                   | ({16{load_shared_weight}} & shared_weight_q);

  assign multiplicand_next_i = ({WIDTH{load_error_input}} & error_i)
                             | ({WIDTH{load_error}} & error_own_i)
                             | ({WIDTH{load_candidate}} & candidate_i)
                             | ({WIDTH{load_gain_high}} & WIDTH'($signed(gain_error_i[19:15])))
                             | ({WIDTH{load_gain_low}} & {1'b0, gain_error_i[14:0]})
                             | ({WIDTH{load_steer}} & steer_copy_i);
  assign multiplicand_next_q = ({WIDTH{load_error_input}} & error_q)
                             | ({WIDTH{load_error}} & error_own_q)
                             | ({WIDTH{load_candidate}} & candidate_q)
                             | ({WIDTH{load_gain_high}} & WIDTH'($signed(gain_error_q[19:15])))
                             | ({WIDTH{load_gain_low}} & {1'b0, gain_error_q[14:0]})
                             | ({WIDTH{load_steer}} & steer_copy_q);

  // Booth radix-4 recoding
  logic [16:0] real_extended;
  logic [16:0] imaginary_extended;
  logic [7:0]  real_single_next;
  logic [7:0]  real_double_next;
  logic [7:0]  real_negative_next;
  logic [7:0]  imaginary_single_next;
  logic [7:0]  imaginary_double_next;
  logic [7:0]  imaginary_negative_next;

  assign real_extended = {recoded_i, 1'b0};
  assign imaginary_extended = {recoded_q, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0] real_triple;
    logic [2:0] imaginary_triple;

    assign real_triple = real_extended[2*digit+:3];
    assign real_single_next[digit] = real_triple[1] ^ real_triple[0];
    assign real_double_next[digit] = real_triple == 3'b100 || real_triple == 3'b011;
    assign real_negative_next[digit] = real_triple[2];
    assign imaginary_triple = imaginary_extended[2*digit+:3];
    assign imaginary_single_next[digit] = imaginary_triple[1] ^ imaginary_triple[0];
    assign imaginary_double_next[digit] = imaginary_triple == 3'b100 || imaginary_triple == 3'b011;
    assign imaginary_negative_next[digit] = imaginary_triple[2];
  end

  // The conjugate is taken by negating the x_Q digits, so conj(-32768) needs
  // no 17-bit operand.
  logic [7:0]       real_single;
  logic [7:0]       real_double;
  logic [7:0]       real_negative;
  logic [7:0]       imaginary_single;
  logic [7:0]       imaginary_double;
  logic [7:0]       imaginary_negative_real;
  logic [7:0]       imaginary_negative_imaginary;
  logic [WIDTH-1:0] multiplicand_i;
  logic [WIDTH-1:0] multiplicand_q;

  always_ff @(posedge clk) begin
    real_single <= real_single_next;
    real_double <= real_double_next;
    real_negative <= real_negative_next;
    imaginary_single <= imaginary_single_next;
    imaginary_double <= imaginary_double_next;
    imaginary_negative_real <= imaginary_negative_next ^ {8{!load_conjugate}};
    imaginary_negative_imaginary <= imaginary_negative_next ^ {8{load_conjugate}};
    multiplicand_i <= multiplicand_next_i;
    multiplicand_q <= multiplicand_next_q;
  end

  // ==========================================================================
  // Multiply stage
  // ==========================================================================

  logic [PRODUCT_WIDTH-1:0] real_sum_next;
  logic [PRODUCT_WIDTH-1:0] real_carry_next;
  logic [PRODUCT_WIDTH-1:0] imaginary_sum_next;
  logic [PRODUCT_WIDTH-1:0] imaginary_carry_next;

  beamformer_multiplier #(
    .WIDTH         (WIDTH),
    .PRODUCT_WIDTH (PRODUCT_WIDTH)
  ) u_multiplier (
    .real_single                  (real_single),
    .real_double                  (real_double),
    .real_negative                (real_negative),
    .imaginary_single             (imaginary_single),
    .imaginary_double             (imaginary_double),
    .imaginary_negative_real      (imaginary_negative_real),
    .imaginary_negative_imaginary (imaginary_negative_imaginary),
    .multiplicand_i               (multiplicand_i),
    .multiplicand_q               (multiplicand_q),
    .real_sum                     (real_sum_next),
    .real_carry                   (real_carry_next),
    .imaginary_sum                (imaginary_sum_next),
    .imaginary_carry              (imaginary_carry_next)
  );

  logic [PRODUCT_WIDTH-1:0] real_sum;
  logic [PRODUCT_WIDTH-1:0] real_carry;
  logic [PRODUCT_WIDTH-1:0] imaginary_sum;
  logic [PRODUCT_WIDTH-1:0] imaginary_carry;

  always_ff @(posedge clk) begin
    real_sum <= real_sum_next;
    real_carry <= real_carry_next;
    imaginary_sum <= imaginary_sum_next;
    imaginary_carry <= imaginary_carry_next;
  end

  // ==========================================================================
  // Resolve stage
  // ==========================================================================

  logic [PRODUCT_WIDTH-1:0] addend_i;
  logic [PRODUCT_WIDTH-1:0] addend_q;
  logic [PRODUCT_WIDTH-1:0] round_constant;

  assign round_constant = {PRODUCT_WIDTH{round_enable}} & (PRODUCT_WIDTH'(1) << round_position);

  // The 20-bit c - 2**15 of step 4 is multiplied in two passes, high part
  // first, so the first result is shifted by 15 when the second is added.
  always_comb begin
    if (result_accumulate && result_shift) begin
      addend_i = result_i << 15;
      addend_q = result_q << 15;
    end else if (result_accumulate) begin
      addend_i = result_i;
      addend_q = result_q;
    end else begin
      addend_i = round_constant;
      addend_q = round_constant;
    end
  end

  // One 3:2 level ahead of the carry-propagate adder
  localparam int TOP = PRODUCT_WIDTH - 2;

  logic [PRODUCT_WIDTH-1:0] real_partial;
  logic [TOP:0]             real_majority;
  logic [PRODUCT_WIDTH-1:0] imaginary_partial;
  logic [TOP:0]             imaginary_majority;

  assign real_partial = real_sum ^ real_carry ^ addend_i;
  assign real_majority = (real_sum[TOP:0] & real_carry[TOP:0])
                       | (real_sum[TOP:0] & addend_i[TOP:0])
                       | (real_carry[TOP:0] & addend_i[TOP:0]);
  assign imaginary_partial = imaginary_sum ^ imaginary_carry ^ addend_q;
  assign imaginary_majority = (imaginary_sum[TOP:0] & imaginary_carry[TOP:0])
                            | (imaginary_sum[TOP:0] & addend_q[TOP:0])
                            | (imaginary_carry[TOP:0] & addend_q[TOP:0]);

  always_ff @(posedge clk) begin
    if (result_enable) begin
      result_i <= real_partial + {real_majority, 1'b0};
      result_q <= imaginary_partial + {imaginary_majority, 1'b0};
    end
  end

  // ==========================================================================
  // Finish stage
  // ==========================================================================

  // sat16(base - (result >> (15 + shift))) for the weight steps, and
  // sat16(result >> 15) for the transmit set and the matrix
  logic        subtract;
  logic [20:0] shifted_i;
  logic [20:0] shifted_q;
  logic [21:0] base_i;
  logic [21:0] base_q;
  logic [21:0] difference_i;
  logic [21:0] difference_q;
  logic [15:0] finish_i;
  logic [15:0] finish_q;

  assign subtract = finish_weight || finish_candidate;
  assign shifted_i = $signed(result_i[35:15]) >>> finish_shift;
  assign shifted_q = $signed(result_q[35:15]) >>> finish_shift;
  assign base_i = finish_weight ? 22'($signed(weight_i)) : 22'($signed(candidate_i));
  assign base_q = finish_weight ? 22'($signed(weight_q)) : 22'($signed(candidate_q));
  assign difference_i = base_i - 22'($signed(shifted_i));
  assign difference_q = base_q - 22'($signed(shifted_q));
  assign finish_i = saturate(subtract ? difference_i : 22'($signed(shifted_i)));
  assign finish_q = saturate(subtract ? difference_q : 22'($signed(shifted_q)));

  always_ff @(posedge clk) begin
    if (candidate_enable) begin
      candidate_i <= finish_i;
      candidate_q <= finish_q;
    end
  end

  always_ff @(posedge clk) begin
    if (matrix_enable) begin
      matrix_i[matrix_write_index] <= finish_i;
      matrix_q[matrix_write_index] <= finish_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      transmit_i <= '0;
      transmit_q <= '0;
    end else if (transmit_enable) begin
      transmit_i <= finish_i;
      transmit_q <= finish_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      weight_i <= $signed(donor_i) >>> 2;
      weight_q <= $signed(donor_q) >>> 2;
    end else if (weight_enable) begin
      weight_i <= candidate_i;
      weight_q <= candidate_q;
    end
  end

endmodule
