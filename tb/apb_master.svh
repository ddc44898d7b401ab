// APB master

  localparam int APB_WAIT_LIMIT = 2000;

  bit apb_busy = 1'b0;
  bit apb_reset_seen = 1'b0;
  realtime apb_end_ns = -1.0;
  int apb_transfers = 0;
  int apb_max_waits = 0;

  // Start modes of a transfer
  localparam int APB_NEXT_EDGE = 0;   // setup phase driven from the next pclk edge
  localparam int APB_NOW       = 1;   // setup phase driven at once, between edges

  // Take the bus, or wait for it at pclk rises in the order of arrival
  // The #0 lets the threads that polled at the same rise claim it first, as
  // they did when the change that they waited for woke them earlier.
  int apb_tickets = 0;
  int apb_turn = 0;

  task automatic apb_claim(output bit waited);
    int ticket;
    waited = apb_busy;
    if (apb_busy) begin
      ticket = apb_tickets++;
      do begin
        wait_rise(PCLK);
        #0;
      end while (apb_busy || ticket != apb_turn);
      apb_turn++;
    end
    apb_busy = 1'b1;
  endtask

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                            input int start = APB_NEXT_EDGE, output int waits);
    bit waited;
    apb_claim(waited);
    apb_reset_seen = (presetn !== 1'b1);

    // Drive the setup phase
    // A transfer that follows another in the same cycle starts at once, back
    // to back, as APB allows.
    if (start == APB_NOW || now_ns() - apb_end_ns < 0.5) begin
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = addr;
      pwdata  = write ? wdata : 32'($urandom);
      pstrb   = write ? strb : 4'h0;
      pprot   = 3'($urandom);
    end else begin
      // A thread that stands on a pclk rise polled there, so the setup phase
      // starts from that rise, unless the thread waited there for the bus.
      if (waited || !rising_now(PCLK))
        wait_rise(PCLK);
      #(DRIVE_DELAY);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = addr;
      pwdata  = write ? wdata : 32'($urandom);
      pstrb   = write ? strb : 4'h0;
      pprot   = 3'($urandom);
    end

    // Wait in the access phase
    wait_rise(PCLK);
    #(DRIVE_DELAY);
    penable = 1'b1;
    waits = 0;
    do begin
      wait_rise(PCLK);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("pready watchdog: %s of %04h held for %0d pclk cycles",
                       write ? "write" : "read", addr, waits));
        break;
      end
    end while (pready !== 1'b1);
    rdata = prdata;
    err = (pslverr === 1'b1);
    if (pslverr !== 1'b0 && pslverr !== 1'b1)
      fail($sformatf("pslverr unknown at the end of an access to %04h", addr));
    if (waits > apb_max_waits)
      apb_max_waits = waits;
    apb_transfers++;

    // Return to idle
    #(DRIVE_DELAY);
    psel    = 1'b0;
    penable = 1'b0;
    apb_busy = 1'b0;
    apb_end_ns = now_ns();
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, output bit err,
                           input logic [3:0] strb = 4'hF, input int start = APB_NEXT_EDGE);
    logic [31:0] unused;
    int waits;
    apb_access(1'b1, addr, data, strb, unused, err, start, waits);
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data, output bit err,
                          input int start = APB_NEXT_EDGE);
    int waits;
    apb_access(1'b0, addr, 32'h0, 4'h0, data, err, start, waits);
  endtask

  always @(negedge presetn) apb_reset_seen = 1'b1;

  // Accesses that must succeed
  // A transfer that presetn cut short was not accepted, so it is repeated.
  task automatic write32(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit err;
    int tries = 0;
    do begin
      apb_write(addr, data, err, strb);
      tries++;
    end while (apb_reset_seen && tries < 10);
    if (err)
      fail($sformatf("write %04h = %08h: pslverr", addr, data));
  endtask

  task automatic read32(input logic [15:0] addr, output logic [31:0] data);
    bit err;
    int tries = 0;
    do begin
      apb_read(addr, data, err);
      tries++;
    end while (apb_reset_seen && tries < 10);
    if (err)
      fail($sformatf("read %04h: pslverr", addr));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    bit err;
    int tries = 0;
    do begin
      apb_read(addr, data, err);
      tries++;
    end while (apb_reset_seen && tries < 10);
    if (err)
      fail($sformatf("read %04h %s: pslverr", addr, what));
    else if (((data ^ expected) & mask) != 0)
      fail($sformatf("read %04h %s: %08h, expected %08h under mask %08h", addr, what, data, expected, mask));
  endtask

  task automatic expect_write_error(input logic [15:0] addr, input logic [31:0] data,
                                    input string what = "", input logic [3:0] strb = 4'hF);
    bit err;
    apb_write(addr, data, err, strb);
    if (!err)
      fail($sformatf("write %04h %s: no pslverr", addr, what));
  endtask

  task automatic expect_read_error(input logic [15:0] addr, input string what = "");
    logic [31:0] data;
    bit err;
    apb_read(addr, data, err);
    if (!err)
      fail($sformatf("read %04h %s: no pslverr", addr, what));
  endtask

  // Read until the core answers without pslverr
  task automatic wait_core_ready(input int limit = 200);
    logic [31:0] data;
    bit err;
    int tries = 0;
    do begin
      apb_read(REG_ID, data, err);
      tries++;
    end while (err && tries < limit);
    if (err)
      fail($sformatf("core still answers pslverr after %0d reads", tries));
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count)
      wait_rise(PCLK);
  endtask

  // Front end in reset: no transfer completes
  // Out of reset, a transfer completes only in its access phase.
  always @(posedge pclk) begin
    if (presetn === 1'b0 && (pready !== 1'b0 || pslverr !== 1'b0))
      fail($sformatf("pready %b pslverr %b while presetn is asserted", pready, pslverr));
    else if (presetn === 1'b1 && pready === 1'b1 && !(psel && penable))
      fail($sformatf("pready high with psel %b penable %b", psel, penable));
  end
