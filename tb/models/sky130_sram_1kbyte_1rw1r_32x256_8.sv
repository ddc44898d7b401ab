// Model of the sky130_sram_1kbyte_1rw1r_32x256_8 macro
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output logic [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output logic [31:0] dout1
);

  localparam int WIDTH = 32;
  localparam int ADDR_BITS = 8;
  localparam int MASKS = 4;
  localparam int BYTE = WIDTH / MASKS;

  logic [WIDTH-1:0] mem [2**ADDR_BITS];

  logic                 csb0_q = 1'b1;
  logic                 web0_q = 1'b1;
  logic [MASKS-1:0]     wmask0_q;
  logic [ADDR_BITS-1:0] addr0_q;
  logic [WIDTH-1:0]     din0_q;
  logic                 csb1_q = 1'b1;
  logic [ADDR_BITS-1:0] addr1_q;

  // Open access windows, from the registering edge to the falling edge
  logic                 write_open = 1'b0;
  logic [ADDR_BITS-1:0] write_addr;
  logic                 read_open = 1'b0;
  logic [ADDR_BITS-1:0] read_addr;

  // Register port 0 and flag a read of the word being written
  always @(posedge clk0) begin
    csb0_q   = csb0;
    web0_q   = web0;
    wmask0_q = wmask0;
    addr0_q  = addr0;
    din0_q   = din0;
    write_open = (csb0 === 1'b0) && (web0 === 1'b0);
    write_addr = addr0;
    if (write_open && read_open && read_addr == write_addr)
      $error("%m: port 0 writes and port 1 reads address %0d at once", write_addr);
  end

  // Register port 1 and flag a write of the word being read
  always @(posedge clk1) begin
    csb1_q  = csb1;
    addr1_q = addr1;
    read_open = (csb1 === 1'b0);
    read_addr = addr1;
    if (read_open && write_open && read_addr == write_addr)
      $error("%m: port 0 writes and port 1 reads address %0d at once", read_addr);
  end

  // Write or read port 0 at the falling edge
  // The output holds only until the next falling edge, like the macro's,
  // so a design that reads it a cycle late sees unknown data. It is made
  // unknown once after a read, not at every idle edge, because a new random
  // value at each edge costs simulation time in every cycle.
  logic dout0_live = 1'b0;
  logic dout1_live = 1'b0;

  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      for (int b = 0; b < MASKS; b++)
        if (wmask0_q[b])
          mem[addr0_q][b*BYTE +: BYTE] = din0_q[b*BYTE +: BYTE];
    end
    if (csb0_q === 1'b0 && web0_q !== 1'b0) begin
      dout0 <= mem[addr0_q];
      dout0_live = 1'b1;
    end else if (dout0_live) begin
      dout0 <= 'x;
      dout0_live = 1'b0;
    end
    write_open = 1'b0;
  end

  // Read port 1 at the falling edge
  always @(negedge clk1) begin
    if (csb1_q === 1'b0) begin
      dout1 <= mem[addr1_q];
      dout1_live = 1'b1;
    end else if (dout1_live) begin
      dout1 <= 'x;
      dout1_live = 1'b0;
    end
    read_open = 1'b0;
  end

endmodule
