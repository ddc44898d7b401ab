// SRAM macro models for gate-level and four-state runs
`timescale 1ns/1ps

// Two-port memory with the macros' timing
// Inputs are taken at the rising edge and the access is done at the
// falling edge. The array is never initialised, so an unwritten word
// reads as unknown.
module sram_1rw1r_model #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 8,
  parameter int MASKS = 4
) (
  input  wire                 clk0,
  input  wire                 csb0,
  input  wire                 web0,
  input  wire [MASKS-1:0]     wmask0,
  input  wire [ADDR_BITS-1:0] addr0,
  input  wire [WIDTH-1:0]     din0,
  output logic [WIDTH-1:0]    dout0,
  input  wire                 clk1,
  input  wire                 csb1,
  input  wire [ADDR_BITS-1:0] addr1,
  output logic [WIDTH-1:0]    dout1
);

  localparam int BYTE = WIDTH / MASKS;

  logic [WIDTH-1:0]     memory [2**ADDR_BITS];
  logic                 csb0_q;
  logic                 web0_q;
  logic [MASKS-1:0]     wmask0_q;
  logic [ADDR_BITS-1:0] addr0_q;
  logic [WIDTH-1:0]     din0_q;
  logic                 csb1_q;
  logic [ADDR_BITS-1:0] addr1_q;

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Write or read port 0
  // A write with an unknown select or address leaves the whole array
  // unknown, as a real macro could write any word.
  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      if ($isunknown(addr0_q)) begin
        for (int word = 0; word < 2**ADDR_BITS; word++) memory[word] = 'x;
      end else begin
        for (int lane = 0; lane < MASKS; lane++) begin
          if (wmask0_q[lane] !== 1'b0) begin
            memory[addr0_q][lane*BYTE +: BYTE] = wmask0_q[lane] ? din0_q[lane*BYTE +: BYTE] : 'x;
          end
        end
      end
    end else if (csb0_q === 1'b0 && web0_q === 1'b1) begin
      dout0 <= memory[addr0_q];
    end else if (csb0_q !== 1'b1) begin
      dout0 <= 'x;
    end
  end

  // Read port 1
  always @(negedge clk1) begin
    if (csb1_q === 1'b0) begin
      dout1 <= memory[addr1_q];
    end else if (csb1_q !== 1'b1) begin
      dout1 <= 'x;
    end
  end

endmodule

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
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);
  sram_1rw1r_model #(.WIDTH(32), .ADDR_BITS(8), .MASKS(4)) model (.*);
endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [0:0]  wmask0,
  input  wire [9:0]  addr0,
  input  wire [7:0]  din0,
  output wire [7:0]  dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [9:0]  addr1,
  output wire [7:0]  dout1
);
  sram_1rw1r_model #(.WIDTH(8), .ADDR_BITS(10), .MASKS(1)) model (.*);
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);
  sram_1rw1r_model #(.WIDTH(32), .ADDR_BITS(9), .MASKS(4)) model (.*);
endmodule
