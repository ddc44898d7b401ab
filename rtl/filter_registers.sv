// Filter register file

module filter_registers (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [4:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_addr_a,
  output logic [31:0] read_data_a,
  input  logic [4:0]  read_addr_b,
  output logic [31:0] read_data_b,
  input  logic [4:0]  read_addr_c,
  output logic [31:0] read_data_c,
  input  logic [4:0]  read_addr_d,
  output logic [31:0] read_data_d
);

  logic [31:0] words [32];

  // One clock gate per word
  for (genvar i = 0; i < 32; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_en && (write_addr == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[i] = word;
  end

  // Read ports
  assign read_data_a = words[read_addr_a];
  assign read_data_b = words[read_addr_b];
  assign read_data_c = words[read_addr_c];
  assign read_data_d = words[read_addr_d];

endmodule
