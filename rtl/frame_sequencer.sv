// ============================================================================
// frame_sequencer.sv  Strobe acceptance, slot timing and clear pass
// ============================================================================

module frame_sequencer (
  input  logic        clk,
  input  logic        core_rst_n,

  // Receive port
  input  logic        rx_valid,
  input  logic [47:0] rx_i,
  input  logic [47:0] rx_q,

  // Control registers
  input  logic        run,
  input  logic        control_waiting,
  input  logic        clear_request,
  output logic        busy,
  output logic        boundary,
  output logic        ready,
  output logic        clear_active,
  output logic        frame_accept,
  output logic        overrun_set,

  // Beamformer
  input  logic [63:0] tx_i,
  input  logic [63:0] tx_q,
  output logic        update_start,
  output logic        clear_start,

  // Lanes
  output logic        read_valid,
  output logic [7:0]  read_slot,
  output logic [5:0]  read_reference,
  output logic        configuration_copy,
  output logic        store_clear,
  output logic        transmit_write,
  output logic [7:0]  store_write_address,
  output logic [31:0] store_write_data,

  // Error unit
  output logic [47:0] receive_i,
  output logic [47:0] receive_q,
  output logic        sum_active,
  output logic        sum_first,
  output logic        sum_last,
  output logic [1:0]  sum_element,
  output logic        error_load,
  output logic [1:0]  error_load_element,
  output logic        update_rotate,
  output logic        back_to_back
);

  // ==========================================================================
  // Strobe acceptance
  // ==========================================================================

  logic clear_running;
  logic update_valid;
  logic tail_valid;
  logic frame_running;
  logic last_read;
  logic accept;

  // A frame runs from f = -2 (first A stage) to f = 255 (last U stage)
  assign frame_running = read_valid || update_valid;
  assign last_read = read_valid && read_slot == 8'd255;

  assign ready = core_rst_n && !clear_running;
  assign accept = rx_valid && ready && run && !control_waiting && (!frame_running || last_read);

  assign frame_accept = accept;
  assign overrun_set = rx_valid && ready && run && !accept;
  assign busy = !core_rst_n || clear_running || frame_running || tail_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      receive_i <= rx_i;
      receive_q <= rx_q;
    end
  end

  // ==========================================================================
  // Frame index
  // ==========================================================================

  // Frame n reads x_t[n - 1 - k]. For lane 0 and local tap kl = 15 - (group
  // mod 16) that is word n - 16 + (group mod 16); each lane subtracts its
  // own 16 l.
  logic       start_clear;
  logic [5:0] frame_count;
  logic [5:0] read_base;
  logic [7:0] next_slot;

  assign start_clear = !core_rst_n || clear_request;
  assign next_slot = read_slot + 8'd1;

  always_ff @(posedge clk) begin
    if (start_clear)
      frame_count <= 6'd0;
    else if (accept)
      frame_count <= frame_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (accept)
      read_base <= frame_count - 6'd16;
  end

  // ==========================================================================
  // Stage A
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      read_valid <= 1'b0;
    else if (accept)
      read_valid <= 1'b1;
    else if (last_read)
      read_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_slot <= 8'd0;
      read_reference <= frame_count - 6'd16;
    end
    else if (read_valid) begin
      read_slot <= next_slot;
      read_reference <= read_base + {2'b00, next_slot[5:2]};
    end
  end

  // Boundary in f = -2, configuration copy in f = -1
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      boundary <= 1'b0;
      configuration_copy <= 1'b0;
    end
    else begin
      boundary <= accept;
      configuration_copy <= boundary;
    end
  end

  // ==========================================================================
  // Stages R to E
  // ==========================================================================

  logic       read_stage_valid;
  logic [7:0] read_stage_slot;
  logic [7:0] update_slot;
  logic       multiply_valid;
  logic       multiply_first;
  logic       multiply_last;
  logic [1:0] multiply_element;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_stage_valid <= 1'b0;
      update_valid <= 1'b0;
      multiply_valid <= 1'b0;
      sum_active <= 1'b0;
      error_load <= 1'b0;
    end
    else begin
      read_stage_valid <= read_valid;
      update_valid <= read_stage_valid;
      multiply_valid <= update_valid;
      sum_active <= multiply_valid;
      error_load <= sum_active && sum_last;
    end
  end

  // Slot s is in U in cycle f = s
  always_ff @(posedge clk) begin
    read_stage_slot <= read_slot;
    update_slot <= read_stage_slot;
    multiply_first <= update_slot[7:2] == 6'd0;
    multiply_last <= update_slot[7:2] == 6'd63;
    multiply_element <= update_slot[1:0];
    sum_first <= multiply_first;
    sum_last <= multiply_last;
    sum_element <= multiply_element;
    error_load_element <= sum_element;
  end

  // The scaled-error ring turns with the U stages and the E stages
  assign update_rotate = update_valid || error_load;

  // Set when the next frame starts in f = 253, cleared after the last E stage
  always_ff @(posedge clk) begin
    if (start_clear)
      back_to_back <= 1'b0;
    else if (accept && last_read)
      back_to_back <= 1'b1;
    else if (error_load && error_load_element == 2'd3)
      back_to_back <= 1'b0;
  end

  // ==========================================================================
  // Frame tail
  // ==========================================================================

  // Tail cycle c is frame cycle f = 256 + c
  logic [5:0] tail_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      tail_valid <= 1'b0;
    else if (update_valid && update_slot == 8'd255)
      tail_valid <= 1'b1;
    else if (tail_valid && tail_count == 6'd63)
      tail_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (update_valid && update_slot == 8'd255)
      tail_count <= 6'd0;
    else if (tail_valid)
      tail_count <= tail_count + 6'd1;
  end

  // Weight update starts in f = 263
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      update_start <= 1'b0;
    else
      update_start <= tail_valid && tail_count == 6'd6;
  end

  // ==========================================================================
  // Port 0 of the stores
  // ==========================================================================

  // One command register serves the clear pass and the transmit-set writes
  // for every lane. The transmit sample of element t is written in
  // f = 268 + t, so its command is formed one cycle earlier.
  logic       transmit_next;
  logic [1:0] transmit_element;
  logic [5:0] write_index;
  logic       clear_first;

  assign transmit_next = tail_valid && tail_count >= 6'd11 && tail_count <= 6'd14;
  assign transmit_element = tail_count[1:0] + 2'd1;

  always_ff @(posedge clk) begin
    if (start_clear)
      write_index <= 6'd0;
    else if (transmit_next && transmit_element == 2'd3)
      write_index <= write_index + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (start_clear) begin
      clear_running <= 1'b1;
      clear_first <= 1'b1;
      transmit_write <= 1'b0;
      store_write_address <= 8'd0;
      store_write_data <= 32'h0000_0000;
    end
    else begin
      clear_first <= 1'b0;
      transmit_write <= transmit_next;
      if (clear_running) begin
        clear_running <= store_write_address != 8'd255;
        store_write_address <= store_write_address + 8'd1;
      end
      else if (transmit_next) begin
        store_write_address <= {transmit_element, write_index};
        store_write_data <= {tx_i[16*transmit_element +: 16], tx_q[16*transmit_element +: 16]};
      end
    end
  end

  // The clear registers hold their start values through the reset, and the
  // pass begins in the first cycle after it
  assign store_clear = clear_running && core_rst_n;
  assign clear_active = store_clear;
  assign clear_start = clear_first && core_rst_n;

endmodule
