// APB master

  localparam int APB_WAIT_LIMIT = 2000;

  bit apb_busy = 1'b0;
  bit apb_reset_seen = 1'b0;
  int apb_transfers = 0;
  int apb_max_waits = 0;

  // Start modes of a transfer
  localparam int APB_NEXT_EDGE = 0;   // setup phase driven from the next pclk edge
  localparam int APB_NOW       = 1;   // setup phase driven at once, between edges

  task automatic apb_claim();
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                            input int start = APB_NEXT_EDGE, output int waits);
    apb_claim();
    apb_reset_seen = (presetn !== 1'b1);

    // Drive the setup phase
    if (start == APB_NOW) begin
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = addr;
      pwdata  = write ? wdata : 32'($urandom);
      pstrb   = write ? strb : 4'h0;
      pprot   = 3'($urandom);
    end else begin
      @(posedge pclk);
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
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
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
    repeat (count) @(posedge pclk);
  endtask

  // Front end in reset: no transfer completes
  always @(posedge pclk) begin
    if (presetn === 1'b0 && (pready !== 1'b0 || pslverr !== 1'b0))
      fail($sformatf("pready %b pslverr %b while presetn is asserted", pready, pslverr));
  end
