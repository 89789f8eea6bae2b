// ============================================================================
// sram_standin.sv  Behavioural stand-in for the kit SRAM macro
// ============================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [7:0]  address1;

  // Input registers. Read data turns unknown at every rising edge, as in the
  // kit's model, so a bus taken in a cycle without a read is seen unknown.
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= 32'hxxxx_xxxx;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= 32'hxxxx_xxxx;
  end

  // Port 0 write and read
  always @(negedge clk0) begin
    if (select0 !== 1'b0 && write0 !== 1'b0) begin
      // An unknown select, enable or address may write anywhere, so it
      // spoils the words it could reach.
      if (select0 === 1'b1 && write0 === 1'b1 && !$isunknown(address0)) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (mask0[byte_index] === 1'b1)
            memory[address0][8*byte_index +: 8] = data0[8*byte_index +: 8];
          else if (mask0[byte_index] !== 1'b0)
            memory[address0][8*byte_index +: 8] = 8'hxx;
        end
      end
      else if (!$isunknown(address0)) begin
        memory[address0] = 32'hxxxx_xxxx;
      end
      else begin
        for (int word = 0; word < 256; word++)
          memory[word] = 32'hxxxx_xxxx;
      end
    end

    if (select0 === 1'b1 && write0 === 1'b0)
      dout0 <= $isunknown(address0) ? 32'hxxxx_xxxx : memory[address0];
    else if (select0 !== 1'b0 && write0 !== 1'b1)
      dout0 <= 32'hxxxx_xxxx;
  end

  // Port 1 read; a read of the word that port 0 writes in the same cycle is
  // unknown
  always @(negedge clk1) begin
    if (select1 === 1'b1) begin
      if ($isunknown(address1))
        dout1 <= 32'hxxxx_xxxx;
      else if (select0 !== 1'b0 && write0 !== 1'b0 && address0 === address1)
        dout1 <= 32'hxxxx_xxxx;
      else
        dout1 <= memory[address1];
    end
    else if (select1 !== 1'b0) begin
      dout1 <= 32'hxxxx_xxxx;
    end
  end

endmodule
