// ============================================================================
// error_unit.sv  Lane sum, element accumulators and scaled errors
// ============================================================================

module error_unit #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // Lane products of the slot in S, carry-save
  input  logic [LANES-1:0][32:0] product_i_sum,
  input  logic [LANES-1:0][32:0] product_i_carry,
  input  logic [LANES-1:0][32:0] product_q_sum,
  input  logic [LANES-1:0][32:0] product_q_carry,

  // Receive samples of the frame in S
  input  logic [47:0]            receive_i,
  input  logic [47:0]            receive_q,

  // Frame sequencer
  input  logic                   sum_active,
  input  logic                   sum_first,
  input  logic                   sum_last,
  input  logic [1:0]             sum_element,
  input  logic                   error_load,
  input  logic [1:0]             error_load_element,
  input  logic                   update_rotate,
  input  logic                   back_to_back,
  input  logic                   configuration_copy,
  input  logic                   clear_start,
  input  logic [3:0]             step_c,

  // Scaled error of the element in U, to every lane
  output logic [15:0]            scaled_error_i,
  output logic [15:0]            scaled_error_q,

  // Cancelled signal, to the beamformer
  output logic                   error_valid,
  output logic [1:0]             error_element,
  output logic [15:0]            error_i,
  output logic [15:0]            error_q
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic error_enable;
  logic error_clk;

  assign error_enable = sum_active || update_rotate || error_load || error_valid
                     || configuration_copy || clear_start || !core_rst_n;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // ==========================================================================
  // Preload constant
  // ==========================================================================

  // Every lane product arrives as two unsigned 33-bit rows that sum to
  // P + BOOTH_OFFSET (see booth_multiplier). Inverting both rows gives
  // 2**34 - 2 - BOOTH_OFFSET - P. The preload's carry row takes out that
  // offset for the 64 * LANES products of one element and frame.
  localparam longint BOOTH_OFFSET = 64'd2863267840;
  localparam longint ROW_OFFSET = (64'd1 << 34) - 64'd2 - BOOTH_OFFSET;
  localparam longint PRODUCTS = 64 * LANES;
  localparam logic [40:0] PRELOAD_CARRY = 41'(-(PRODUCTS * ROW_OFFSET));

  // ==========================================================================
  // Stage S
  // ==========================================================================

  // Four element accumulators in a ring: the head holds the element in S,
  // and the new value enters at the tail, four cycles before it is needed
  logic [3:0][40:0] accumulator_i_sum;
  logic [3:0][40:0] accumulator_i_carry;
  logic [3:0][40:0] accumulator_q_sum;
  logic [3:0][40:0] accumulator_q_carry;

  // Receive preload rx * 2**19 + 2**14
  logic [11:0] receive_element_i;
  logic [11:0] receive_element_q;
  logic [40:0] preload_i;
  logic [40:0] preload_q;

  assign receive_element_i = receive_i[12*sum_element +: 12];
  assign receive_element_q = receive_q[12*sum_element +: 12];
  assign preload_i = {{10{receive_element_i[11]}}, receive_element_i, 5'b00001, 14'h0000};
  assign preload_q = {{10{receive_element_q[11]}}, receive_element_q, 5'b00001, 14'h0000};

  logic [40:0] base_i_sum;
  logic [40:0] base_i_carry;
  logic [40:0] base_q_sum;
  logic [40:0] base_q_carry;

  assign base_i_sum = sum_first ? preload_i : accumulator_i_sum[0];
  assign base_i_carry = sum_first ? PRELOAD_CARRY : accumulator_i_carry[0];
  assign base_q_sum = sum_first ? preload_q : accumulator_q_sum[0];
  assign base_q_carry = sum_first ? PRELOAD_CARRY : accumulator_q_carry[0];

  // Negated lane rows, compressed in pairs beside the lanes and then with
  // the accumulator
  localparam int PAIRS = LANES / 2;
  localparam int FINAL_ROWS = 2 * PAIRS + 2 * (LANES % 2) + 2;

  logic [FINAL_ROWS-1:0][40:0] final_i_rows;
  logic [FINAL_ROWS-1:0][40:0] final_q_rows;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [40:0] pair_i_sum;
    logic [40:0] pair_i_carry;
    logic [40:0] pair_q_sum;
    logic [40:0] pair_q_carry;

    carry_save_tree #(
      .ROWS  (4),
      .WIDTH (41)
    ) u_pair_i (
      .rows  ({{8'h00, ~product_i_carry[2*pair+1]}, {8'h00, ~product_i_sum[2*pair+1]},
               {8'h00, ~product_i_carry[2*pair]}, {8'h00, ~product_i_sum[2*pair]}}),
      .sum   (pair_i_sum),
      .carry (pair_i_carry)
    );

    carry_save_tree #(
      .ROWS  (4),
      .WIDTH (41)
    ) u_pair_q (
      .rows  ({{8'h00, ~product_q_carry[2*pair+1]}, {8'h00, ~product_q_sum[2*pair+1]},
               {8'h00, ~product_q_carry[2*pair]}, {8'h00, ~product_q_sum[2*pair]}}),
      .sum   (pair_q_sum),
      .carry (pair_q_carry)
    );

    assign final_i_rows[2*pair] = pair_i_sum;
    assign final_i_rows[2*pair+1] = pair_i_carry;
    assign final_q_rows[2*pair] = pair_q_sum;
    assign final_q_rows[2*pair+1] = pair_q_carry;
  end

  if (LANES % 2 == 1) begin : g_single
    assign final_i_rows[2*PAIRS] = {8'h00, ~product_i_sum[LANES-1]};
    assign final_i_rows[2*PAIRS+1] = {8'h00, ~product_i_carry[LANES-1]};
    assign final_q_rows[2*PAIRS] = {8'h00, ~product_q_sum[LANES-1]};
    assign final_q_rows[2*PAIRS+1] = {8'h00, ~product_q_carry[LANES-1]};
  end

  assign final_i_rows[FINAL_ROWS-2] = base_i_sum;
  assign final_i_rows[FINAL_ROWS-1] = base_i_carry;
  assign final_q_rows[FINAL_ROWS-2] = base_q_sum;
  assign final_q_rows[FINAL_ROWS-1] = base_q_carry;

  logic [40:0] next_i_sum;
  logic [40:0] next_i_carry;
  logic [40:0] next_q_sum;
  logic [40:0] next_q_carry;

  carry_save_tree #(
    .ROWS  (FINAL_ROWS),
    .WIDTH (41)
  ) u_final_i (
    .rows  (final_i_rows),
    .sum   (next_i_sum),
    .carry (next_i_carry)
  );

  carry_save_tree #(
    .ROWS  (FINAL_ROWS),
    .WIDTH (41)
  ) u_final_q (
    .rows  (final_q_rows),
    .sum   (next_q_sum),
    .carry (next_q_carry)
  );

  // The ring turns in every cycle that the gate is open. Outside the S
  // window its contents are not used, and each element restarts from the
  // preload in its first slot.
  always_ff @(posedge error_clk) begin
    accumulator_i_sum <= {next_i_sum, accumulator_i_sum[3:1]};
    accumulator_i_carry <= {next_i_carry, accumulator_i_carry[3:1]};
    accumulator_q_sum <= {next_q_sum, accumulator_q_sum[3:1]};
    accumulator_q_carry <= {next_q_carry, accumulator_q_carry[3:1]};
  end

  // ==========================================================================
  // Step copies
  // ==========================================================================

  // The frame's step is copied in f = -1 and handed to E in f = 254, so that
  // E keeps it while the next frame takes its own copy
  logic [3:0] step_frame;
  logic [3:0] step_error;

  always_ff @(posedge error_clk) begin
    if (configuration_copy)
      step_frame <= step_c;
  end

  always_ff @(posedge error_clk) begin
    if (sum_active && sum_last && sum_element == 2'd0)
      step_error <= step_frame;
  end

  // ==========================================================================
  // Stage E
  // ==========================================================================

  logic [15:0] error_new_i;
  logic [15:0] error_new_q;
  logic [15:0] shifted_i;
  logic [15:0] shifted_q;
  logic        in_range_i;
  logic        in_range_q;
  logic        negative_i;
  logic        negative_q;

  error_resolver u_resolve_i (
    .accumulator_sum   (accumulator_i_sum[3]),
    .accumulator_carry (accumulator_i_carry[3]),
    .step              (step_error),
    .error             (error_new_i),
    .shifted           (shifted_i),
    .in_range          (in_range_i),
    .negative          (negative_i)
  );

  error_resolver u_resolve_q (
    .accumulator_sum   (accumulator_q_sum[3]),
    .accumulator_carry (accumulator_q_carry[3]),
    .step              (step_error),
    .error             (error_new_q),
    .shifted           (shifted_q),
    .in_range          (in_range_q),
    .negative          (negative_q)
  );

  // Saturated errors after the shift, taken from the step alone
  logic [15:0] limit_high;
  logic [15:0] limit_low;

  assign limit_high = 16'h7FFF >> step_error;
  assign limit_low = ~limit_high;

  // ==========================================================================
  // Scaled error ring
  // ==========================================================================

  // The head drives the lanes with the u of the element in U. A new u goes to
  // the head when the next frame runs back to back, so it is there in its
  // first slot. Otherwise it goes to the tail, which leaves the ring in
  // element order one cycle after the last E stage, and the ring then stops
  // until the next frame's first U stage.
  logic [3:0][15:0] scaled_i;
  logic [3:0][15:0] scaled_q;
  logic             load_head;
  logic             load_tail;
  logic             rotate;
  logic             hold;

  assign load_head = error_load && back_to_back && !clear_start;
  assign load_tail = error_load && !back_to_back && !clear_start;
  assign rotate = update_rotate && !clear_start;
  assign hold = !update_rotate && !clear_start;

  // Head and tail each end in one select of the old word, its neighbour, the
  // shifted error and the two shifted limits. A clear selects none of them.
  logic [15:0] head_i;
  logic [15:0] head_q;
  logic [15:0] tail_i;
  logic [15:0] tail_q;

  assign head_i = ({16{hold}} & scaled_i[0])
                | ({16{rotate && !load_head}} & scaled_i[1])
                | ({16{load_head && in_range_i}} & shifted_i)
                | ({16{load_head && !in_range_i && !negative_i}} & limit_high)
                | ({16{load_head && !in_range_i && negative_i}} & limit_low);

  assign head_q = ({16{hold}} & scaled_q[0])
                | ({16{rotate && !load_head}} & scaled_q[1])
                | ({16{load_head && in_range_q}} & shifted_q)
                | ({16{load_head && !in_range_q && !negative_q}} & limit_high)
                | ({16{load_head && !in_range_q && negative_q}} & limit_low);

  assign tail_i = ({16{hold}} & scaled_i[3])
                | ({16{rotate && !load_tail}} & scaled_i[0])
                | ({16{load_tail && in_range_i}} & shifted_i)
                | ({16{load_tail && !in_range_i && !negative_i}} & limit_high)
                | ({16{load_tail && !in_range_i && negative_i}} & limit_low);

  assign tail_q = ({16{hold}} & scaled_q[3])
                | ({16{rotate && !load_tail}} & scaled_q[0])
                | ({16{load_tail && in_range_q}} & shifted_q)
                | ({16{load_tail && !in_range_q && !negative_q}} & limit_high)
                | ({16{load_tail && !in_range_q && negative_q}} & limit_low);

  always_ff @(posedge error_clk) begin
    scaled_i[0] <= head_i;
    scaled_q[0] <= head_q;
    scaled_i[3] <= tail_i;
    scaled_q[3] <= tail_q;
    if (clear_start) begin
      scaled_i[2:1] <= '0;
      scaled_q[2:1] <= '0;
    end
    else if (update_rotate) begin
      scaled_i[2:1] <= scaled_i[3:2];
      scaled_q[2:1] <= scaled_q[3:2];
    end
  end

  assign scaled_error_i = scaled_i[0];
  assign scaled_error_q = scaled_q[0];

  // ==========================================================================
  // Cancelled signal
  // ==========================================================================

  always_ff @(posedge error_clk) begin
    if (!core_rst_n)
      error_valid <= 1'b0;
    else
      error_valid <= error_load;
  end

  always_ff @(posedge error_clk) begin
    error_element <= error_load_element;
    if (clear_start) begin
      error_i <= 16'h0000;
      error_q <= 16'h0000;
    end
    else if (error_load) begin
      error_i <= error_new_i;
      error_q <= error_new_q;
    end
  end

endmodule
