// ============================================================================
// register_port.sv  Register-clock side of the host handshake
// ============================================================================

module register_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        clk,
  output logic        core_req,
  output logic        core_we,
  output logic [7:0]  core_addr,
  output logic [15:0] core_wdata,
  input  logic        core_ack,
  input  logic [15:0] core_rdata
);

  logic req_held;
  logic ack_seen;
  logic done;
  logic request_start;
  logic done_set;

  // Crossings
  synchronizer u_request_synchronizer (
    .clk (clk),
    .d   (req_held),
    .q   (core_req)
  );

  synchronizer u_acknowledge_synchronizer (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // Request
  assign request_start = reg_req && !done && !req_held && !ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n)
      req_held <= 1'b0;
    else if (ack_seen)
      req_held <= 1'b0;
    else if (request_start)
      req_held <= 1'b1;
  end

  // Held fields, stable while the request is up
  always_ff @(posedge reg_clk) begin
    if (request_start && port_rst_n) begin
      core_we <= reg_we;
      core_addr <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  // The core may read the held fields at any clk edge at which its
  // synchronized request is high, so they must not change there
`ifndef SYNTHESIS
  logic [24:0] fields_seen;

  always_ff @(posedge clk) begin
    fields_seen <= {core_we, core_addr, core_wdata};
    if (core_req)
      assert ({core_we, core_addr, core_wdata} == fields_seen)
        else $error("register_port: held fields changed while the core saw the request");
  end
`endif

  // Acknowledge
  assign done_set = req_held && ack_seen && reg_req;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n)
      done <= 1'b0;
    else if (!reg_req)
      done <= 1'b0;
    else if (done_set)
      done <= 1'b1;
  end

  assign reg_ack = done;

  // Read data, taken while the core holds its read data register
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n)
      reg_rdata <= 16'h0000;
    else if (done_set && !core_we)
      reg_rdata <= core_rdata;
  end

endmodule
