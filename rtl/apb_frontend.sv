// APB front end

module apb_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB4 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request to the core
  output logic        req,
  output logic [13:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,

  // Answer from the core
  input  logic        ack,
  input  logic        core_in_reset,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic       ack_seen;
  logic       core_down;
  logic [1:0] ack_low;
  logic       ack_clear;
  logic       pending;
  logic       done;
  logic       start;
  logic       decide;
  logic       refuse;
  logic       launch;
  logic       finish;
  logic       abort;
  logic       complete;
  logic       payload_clk;
  logic       response_clk;

  // Synchronise the core's answer
  // Both start high after a reset, so nothing is decided on a value that
  // was not read from the core.
  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_down)
  );

  // Count cycles of acknowledge low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_low <= 2'd0;
    end else if (ack_seen) begin
      ack_low <= 2'd0;
    end else if (!ack_clear) begin
      ack_low <= ack_low + 2'd1;
    end
  end

  assign ack_clear = ack_low[1];

  // Take, launch or refuse a transfer
  // A transfer is taken on psel alone, in either phase, so one that began
  // while the front end was still leaving reset is served. It waits until
  // the acknowledge has read low twice, which also lets the core's status
  // arrive.
  assign start  = psel && !pending && !req && !done;
  assign decide = (start || pending) && ack_clear;
  assign refuse = decide && core_down;
  assign launch = decide && !core_down;
  assign finish = req && ack_seen;
  assign abort  = req && !ack_seen && core_down;

  // Hold the answer until the access phase takes it
  // A master that is still in its setup phase when the answer arrives sees
  // pready only once it raises penable.
  assign complete = done && psel && penable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      req     <= 1'b0;
      done    <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pending <= (start || pending) && !decide;
      req     <= launch || (req && !finish && !abort);
      done    <= refuse || finish || abort || (done && !complete);
      pslverr <= done ? (pslverr && !complete) : (refuse || abort || (finish && rsp_error));
    end
  end

  // Hold the payload for the core
  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    req_addr  <= paddr;
    req_write <= pwrite;
    req_wdata <= pwdata;
    req_strb  <= pstrb;
  end

  // Take the read data
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    prdata <= rsp_rdata;
  end

  // Drive pready
  // pready comes straight from a register, which holds it low while the
  // front end is in reset, so no transfer completes then.
  assign pready = done;

endmodule
