// Sample capture

module sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [1:0]  sample_i,
  input  logic [1:0]  sample_q,
  input  logic        cfg_capture,
  input  logic        owned_buffer,
  output logic [1:0]  smp_wr_en,
  output logic [8:0]  smp_wr_addr,
  output logic [31:0] smp_wr_data,
  output logic        block_toggle,
  output logic        block_index,
  output logic        sample_in_reset
);

  logic       capture;
  logic       owned;
  logic       take;
  logic       word_clk;
  logic [2:0] sample_count;
  logic       fresh;
  logic       buffer;
  logic       write;

  // Core-domain controls
  sync_bit #(.STAGES(2)) u_capture_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_capture),
    .q     (capture)
  );

  sync_bit #(.STAGES(2)) u_owned_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (owned_buffer),
    .q     (owned)
  );

  // In-reset status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_in_reset <= 1'b1;
    end else begin
      sample_in_reset <= 1'b0;
    end
  end

  // Pack eight samples a word
  // Sample j of the word ends in bits 4j+3:4j, so each new sample enters at
  // the top and the word is complete after eight shifts.
  assign take = capture & sample_valid;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    smp_wr_data <= {sample_q, sample_i, smp_wr_data[31:4]};
  end

  // Word and block sequencing
  // After a reset or a disable the capture waits on the buffer that the core
  // does not own, and keeps following that index until its first word is
  // written, because the index arrives through a synchroniser.
  assign write = take & (sample_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      fresh        <= 1'b1;
      buffer       <= 1'b0;
      smp_wr_en    <= '0;
      smp_wr_addr  <= '0;
      block_toggle <= 1'b0;
      block_index  <= 1'b0;
    end else begin
      smp_wr_en <= '0;
      if (|smp_wr_en) begin
        smp_wr_addr <= smp_wr_addr + 9'd1;
        if (smp_wr_addr == 9'd511) begin
          block_toggle <= ~block_toggle;
          block_index  <= buffer;
          buffer       <= ~buffer;
        end
      end
      if (!capture) begin
        sample_count <= '0;
        fresh        <= 1'b1;
        buffer       <= ~owned;
        smp_wr_addr  <= '0;
      end else begin
        if (take) begin
          sample_count <= sample_count + 3'd1;
        end
        if (fresh) begin
          buffer <= ~owned;
        end
        if (write) begin
          smp_wr_en[fresh ? ~owned : buffer] <= 1'b1;
          fresh                              <= 1'b0;
        end
      end
    end
  end

endmodule
