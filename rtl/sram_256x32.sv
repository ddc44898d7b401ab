// 256x32 SRAM wrapper

module sram_256x32 (
  input  logic        clk0,
  input  logic        cs0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        clk1,
  input  logic        cs1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (~cs0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (~cs1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Capture read data
  // The macro drives dout after the falling edge, so it is taken at the
  // next rising edge and nothing may stand between the pin and the flop.
  always_ff @(posedge clk0) begin
    rdata0 <= dout0;
  end

  always_ff @(posedge clk1) begin
    rdata1 <= dout1;
  end

endmodule
