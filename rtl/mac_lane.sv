// ============================================================================
// mac_lane.sv  Coefficient lane: stores, tap update and product
// ============================================================================

module mac_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // A stage, shared by every lane
  input  logic        read_valid,
  input  logic [7:0]  read_slot,
  input  logic [5:0]  read_reference,

  // Coefficient-path copy of the adapt bit
  input  logic        configuration_copy,
  input  logic        adapt,

  // Port 0 commands from the frame sequencer
  input  logic        store_clear,
  input  logic        transmit_write,
  input  logic [7:0]  store_write_address,
  input  logic [31:0] store_write_data,

  // Scaled error of the element in U
  input  logic [15:0] scaled_error_i,
  input  logic [15:0] scaled_error_q,

  // Product of the slot in S, carry-save
  output logic [32:0] product_i_sum,
  output logic [32:0] product_i_carry,
  output logic [32:0] product_q_sum,
  output logic [32:0] product_q_carry
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic read_stage_valid;
  logic update_valid;
  logic multiply_valid;
  logic lane_enable;
  logic lane_clk;

  // The slots' own valid bits keep the gate open until the pipeline drains.
  // The copy in f = -1 falls inside the A window, so it needs no term here.
  assign lane_enable = read_valid || read_stage_valid || update_valid || multiply_valid
                    || store_clear || !core_rst_n;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Stores
  // ==========================================================================

  logic [31:0] coefficient_read_data;
  logic [31:0] reference_read_data;
  logic        write_back;
  logic [7:0]  write_slot;
  logic [31:0] coefficient_new;

  logic        reference_read_enable;
  logic [7:0]  reference_read_address;
  logic [1:0]  reference_block;

  // Lane l holds taps 16 l + kl, so its reference words lie 16 l further back
  assign reference_block = read_reference[5:4] - 2'(LANE);
  assign reference_read_enable = read_valid && read_slot[1:0] == 2'd0;
  assign reference_read_address = {read_slot[7:6], reference_block, read_reference[3:0]};

  logic        coefficient_write_enable;
  logic [7:0]  coefficient_write_address;
  logic [31:0] coefficient_write_data;
  logic        reference_write_enable;

  assign coefficient_write_enable = store_clear || write_back;
  assign coefficient_write_address = store_clear ? store_write_address : write_slot;
  assign coefficient_write_data = store_clear ? 32'h0000_0000 : coefficient_new;
  assign reference_write_enable = store_clear || transmit_write;

  sram_256x32 u_coef_store (
    .clk           (clk),
    .write_enable  (coefficient_write_enable),
    .write_address (coefficient_write_address),
    .write_data    (coefficient_write_data),
    .read_enable   (read_valid),
    .read_address  (read_slot),
    .read_data     (coefficient_read_data)
  );

  sram_256x32 u_ref_store (
    .clk           (clk),
    .write_enable  (reference_write_enable),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_enable   (reference_read_enable),
    .read_address  (reference_read_address),
    .read_data     (reference_read_data)
  );

  // One access per port and cycle: port 1 only reads, port 0 serves either
  // the clear pass or the frame's writes
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(store_clear && (write_back || transmit_write)))
        else $error("mac_lane %0d: two accesses on one SRAM port 0 in one cycle", LANE);
    end
  end

  // ==========================================================================
  // Stage R
  // ==========================================================================

  logic [7:0] read_stage_slot;

  always_ff @(posedge lane_clk) begin
    if (!core_rst_n)
      read_stage_valid <= 1'b0;
    else
      read_stage_valid <= read_valid;
  end

  always_ff @(posedge lane_clk) begin
    read_stage_slot <= read_slot;
  end

  // ==========================================================================
  // Stage U
  // ==========================================================================

  logic [7:0]  update_slot;
  logic [31:0] coefficient;
  logic [31:0] reference_word;
  logic [3:0]  sign_previous;
  logic [3:0]  reference_sign;
  logic [3:0]  word_sign;
  logic [3:0][3:0] sign_top;
  logic        adapt_frame;

  always_ff @(posedge lane_clk) begin
    if (!core_rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= read_stage_valid;
  end

  // Read data go straight into their registers, since they arrive late
  always_ff @(posedge lane_clk) begin
    update_slot <= read_stage_slot;
    coefficient <= coefficient_read_data;
    reference_word <= reference_read_data;
  end

  // Sign of the reference used by this tap one frame earlier: the previous
  // group's word, or for the top tap the sign kept from the last frame
  logic group_start_read;
  logic top_group_read;

  assign group_start_read = read_stage_valid && read_stage_slot[1:0] == 2'd0;
  assign top_group_read = read_stage_slot[5:2] == 4'd0;

  always_ff @(posedge lane_clk) begin
    if (group_start_read) begin
      if (top_group_read)
        sign_previous <= sign_top[read_stage_slot[7:6]];
      else
        sign_previous <= reference_sign;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (configuration_copy)
      adapt_frame <= adapt;
  end

  // Update terms with the signs applied, inverted for a minus and zero for
  // a zero reference. The matching +1 of each inverted term enters as the
  // carry's free LSB and the adder's carry-in.
  //   dI = sI uI + sQ uQ
  //   dQ = sI uQ - sQ uI
  logic negative_i;
  logic nonzero_i;
  logic negative_q;
  logic nonzero_q;
  logic [15:0] term_i_first;
  logic [15:0] term_i_second;
  logic [15:0] term_q_first;
  logic [15:0] term_q_second;

  assign {negative_i, nonzero_i, negative_q, nonzero_q} = sign_previous;
  assign term_i_first = (scaled_error_i ^ {16{negative_i}}) & {16{nonzero_i}};
  assign term_i_second = (scaled_error_q ^ {16{negative_q}}) & {16{nonzero_q}};
  assign term_q_first = (scaled_error_q ^ {16{negative_i}}) & {16{nonzero_i}};
  assign term_q_second = (scaled_error_i ^ {16{!negative_q}}) & {16{nonzero_q}};

  logic [15:0] updated_i;
  logic [15:0] updated_q;

  coefficient_adder u_adder_i (
    .coefficient (coefficient[31:16]),
    .first       (term_i_first),
    .first_one   (negative_i && nonzero_i),
    .second      (term_i_second),
    .second_one  (negative_q && nonzero_q),
    .result      (updated_i)
  );

  coefficient_adder u_adder_q (
    .coefficient (coefficient[15:0]),
    .first       (term_q_first),
    .first_one   (negative_i && nonzero_i),
    .second      (term_q_second),
    .second_one  (!negative_q && nonzero_q),
    .result      (updated_q)
  );

  // ==========================================================================
  // Stage M
  // ==========================================================================

  logic [7:0] reference_i_single;
  logic [7:0] reference_i_double;
  logic [7:0] reference_i_negative;
  logic [7:0] reference_q_single;
  logic [7:0] reference_q_double;
  logic [7:0] reference_q_negative;

  always_ff @(posedge lane_clk) begin
    if (!core_rst_n) begin
      multiply_valid <= 1'b0;
      write_back <= 1'b0;
    end
    else begin
      multiply_valid <= update_valid;
      write_back <= update_valid && adapt_frame;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_slot <= update_slot;
    if (adapt_frame)
      coefficient_new <= {updated_i, updated_q};
    else
      coefficient_new <= coefficient;
  end

  // Booth digits of the group's reference, recoded once per group
  logic group_start_update;
  logic top_group_update;
  logic [7:0] digit_i_single;
  logic [7:0] digit_i_double;
  logic [7:0] digit_i_negative;
  logic [7:0] digit_q_single;
  logic [7:0] digit_q_double;
  logic [7:0] digit_q_negative;

  assign group_start_update = update_valid && update_slot[1:0] == 2'd0;
  assign top_group_update = update_slot[5:2] == 4'd0;

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0] bits_i;
    logic [2:0] bits_q;

    if (digit == 0) begin : g_first
      assign bits_i = {reference_word[17:16], 1'b0};
      assign bits_q = {reference_word[1:0], 1'b0};
    end
    else begin : g_next
      assign bits_i = reference_word[16+2*digit+1 -: 3];
      assign bits_q = reference_word[2*digit+1 -: 3];
    end

    assign digit_i_single[digit] = bits_i[1] ^ bits_i[0];
    assign digit_i_double[digit] = (bits_i[2] && !bits_i[1] && !bits_i[0]) || (!bits_i[2] && bits_i[1] && bits_i[0]);
    assign digit_i_negative[digit] = bits_i[2];
    assign digit_q_single[digit] = bits_q[1] ^ bits_q[0];
    assign digit_q_double[digit] = (bits_q[2] && !bits_q[1] && !bits_q[0]) || (!bits_q[2] && bits_q[1] && bits_q[0]);
    assign digit_q_negative[digit] = bits_q[2];
  end

  always_ff @(posedge lane_clk) begin
    if (group_start_update) begin
      reference_i_single <= digit_i_single;
      reference_i_double <= digit_i_double;
      reference_i_negative <= digit_i_negative;
      reference_q_single <= digit_q_single;
      reference_q_double <= digit_q_double;
      reference_q_negative <= digit_q_negative;
      reference_sign <= word_sign;
    end
  end

  // Sign and nonzero flag of each part of the group's reference
  assign word_sign = {reference_word[31], reference_word[31:16] != 16'h0000,
                      reference_word[15], reference_word[15:0] != 16'h0000};

  // Top-tap signs for the next frame, zero after a clear
  always_ff @(posedge lane_clk) begin
    if (store_clear)
      sign_top <= '0;
    else if (group_start_update && top_group_update)
      sign_top[update_slot[7:6]] <= word_sign;
  end

  logic [32:0] multiply_i_sum;
  logic [32:0] multiply_i_carry;
  logic [32:0] multiply_q_sum;
  logic [32:0] multiply_q_carry;

  booth_multiplier u_multiplier (
    .coefficient_i        (coefficient_new[31:16]),
    .coefficient_q        (coefficient_new[15:0]),
    .reference_i_single   (reference_i_single),
    .reference_i_double   (reference_i_double),
    .reference_i_negative (reference_i_negative),
    .reference_q_single   (reference_q_single),
    .reference_q_double   (reference_q_double),
    .reference_q_negative (reference_q_negative),
    .product_i_sum        (multiply_i_sum),
    .product_i_carry      (multiply_i_carry),
    .product_q_sum        (multiply_q_sum),
    .product_q_carry      (multiply_q_carry)
  );

  always_ff @(posedge lane_clk) begin
    product_i_sum <= multiply_i_sum;
    product_i_carry <= multiply_i_carry;
    product_q_sum <= multiply_q_sum;
    product_q_carry <= multiply_q_carry;
  end

endmodule
