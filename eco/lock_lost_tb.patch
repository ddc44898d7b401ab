diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,8 +10,8 @@
 The stimulus and the expected results of most runs are the reference model's
 cases in ``tests/cases/``, read with ``$readmemh`` and ``$fscanf``. The other
 runs check the rules of the vector_tracker specification and interface
-description that the model does not cover: resets, the APB handshake and the
-address map.
+description that the model does not cover: resets, the APB handshake, the
+address map and, from release 1.1, the loss-of-lock flags.
 
 The bench's own threads wait on timed delays from its clock generator, never
 on an event control, as described under "Waiting without event controls".
@@ -142,6 +142,20 @@
        slot in use, grid and covariance words in every macro; reset values
        after the resets in scan mode
      - 0.1
+   * - ``lock_lost``
+     - a constant sample stream on the fast sample clock; ``LOCK_RATIO`` 0
+       over one epoch, then 255 for channels 0 to 10; a filter enable,
+       ``presetn``, ``core_rst_n`` in mid-traffic and the start of one more
+       epoch
+     - ``LOCK_LOST`` after every detection: set by each failed lock test of
+       a locked channel and by the epoch start that applies the filter
+       enable, and by nothing else, and first read set in the core cycle
+       after the fall; clears placed in the core cycle of a fall leave the
+       flag set, and clears and reads placed there and in the cycle after
+       land where they were placed; host clears, each byte strobe alone,
+       bits 31:12; the first transfer after each reset; the packet cut by
+       ``core_rst_n`` in flight
+     - 1.2
 
 The model's runs also read ``LOCK`` and ``NEW_MEAS`` after every detection
 packet. In every run the SRAM models stop the run with ``$error`` when port 0
@@ -222,9 +236,9 @@
 asserts ``sample_rst_n`` for the given cycles and presents sample i after
 exactly the given idle cycles.
 
-In ``resets`` a core reset cuts a result packet. The receiver holds
-``result_ready`` low from the first word of the next packet until
-``core_rst_n`` has fallen. It sets the hold in the
+In ``resets`` and in the core reset of ``lock_lost`` a core reset cuts a
+result packet. The receiver holds ``result_ready`` low from the first word
+of the next packet until ``core_rst_n`` has fallen. It sets the hold in the
 task that takes that word, since a thread woken for the word would act only
 at a later edge. ``result_ready`` is otherwise held high, so a hold that came
 a cycle late would let the packet's second word through. As ``core_rst_n``
@@ -236,6 +250,36 @@
 starts), as the gate-level runs of release 2.0 did from one of their
 random starts.
 
+The ``lock_lost`` run sees a fall of ``LOCK`` only through the detection
+packet that follows it a fixed number of cycles later, so it times its
+transfers against that packet. Every sample of its stream is +1 and every
+code stands still, so all the power of a channel lies in bin 1, spread
+evenly over the lanes. Every detection therefore takes the same time, three
+passes after the one before, and the packet of the next channel can be
+predicted to the cycle. A transfer is served in the core cycle that follows
+from the phase of its ``pclk`` edge against ``core_clk``. Since ``pclk`` is
+asynchronous to ``core_clk``, the run moves ``pclk`` before each probe so
+that it rises at the chosen launch time. It lengthens one low phase by less
+than a period while the bus is idle, and shortens none. The launch times
+fall on even picoseconds, so ``pclk`` never rises with ``core_clk``.
+
+Reads of ``LOCK`` near the rises of the first epoch bracket the launch time
+whose transfer is served in the cycle in which ``LOCK`` changes, and each
+read halves the bracket until it is under 0.5 ns wide. The falls of the
+second epoch then take five probes spread over that cycle, three
+``LOCK_LOST`` clears and two reads, and five over the cycle after it, two
+clears and three reads. The run fails unless each lands where it was
+placed, and it prints where they landed, for example::
+
+   LOST landed: fall cycle 3 clears 2 reads, next cycle 2 clears 3 reads
+
+The placement is the same at every lane count from 24 to 32. Left to the
+drift of ``pclk`` between detections three passes apart, which is 3.248 ns
+at 24 lanes but 0.404 ns at 30 and 0.544 ns at 32, the probes would not
+reach the cycle of a fall at 30 or 32 lanes. The run takes a read and a
+write launched at the same edge to be served in the same core cycle, which
+the interface description does not state.
+
 The SRAM models make a read port's output unknown once after its read, not
 at every idle edge, and the watchdog wakes once every 100 us, so the bench
 adds little work to the design's own in most cycles.
@@ -359,7 +403,8 @@
      - sample stream and sample resets
    * - ``case_runner.svh``
      - reading a case, replaying it and the final reads
-   * - ``tests_model.svh``, ``tests_reset.svh``, ``tests_apb.svh``
+   * - ``tests_model.svh``, ``tests_reset.svh``, ``tests_apb.svh``,
+       ``tests_lock_lost.svh``
      - the runs
    * - ``models/``
      - behavioural models of the three SRAM macros
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -9,7 +9,7 @@
 set -uo pipefail
 cd "$(dirname "$0")/.."
 
-RUNS_ALL=(workload mixed timebase full_scale resets toggle_resets handshake_sweep apb_map)
+RUNS_ALL=(workload mixed timebase full_scale resets toggle_resets handshake_sweep apb_map lock_lost)
 BUILD=${BUILD:-build/tb}
 JOBS=${JOBS:-4}
 CELLS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
diff -ruN a/tb/tb_registers.svh b/tb/tb_registers.svh
--- a/tb/tb_registers.svh
+++ b/tb/tb_registers.svh
@@ -22,6 +22,7 @@
   localparam logic [15:0] REG_R_DOPP        = 16'h0078;
   localparam logic [15:0] REG_UPDATE_COUNT  = 16'h007C;
   localparam logic [15:0] REG_Q             = 16'h0080;
+  localparam logic [15:0] REG_LOCK_LOST     = 16'h00A0;
 
   localparam logic [15:0] CODE_BASE = 16'h2000;
   localparam logic [15:0] GRID_BASE = 16'h4000;
@@ -38,10 +39,10 @@
   localparam logic [31:0] STATUS_DETECT_BUSY = 32'h20;
   localparam logic [31:0] STATUS_IDLE_MASK   = 32'h31;
 
-  localparam logic [15:0] ZERO_AT_RESET [16] = '{
+  localparam logic [15:0] ZERO_AT_RESET [17] = '{
     REG_BIN_STEP, REG_LOCK_RATIO, REG_LOCK, REG_NEW_MEAS, REG_DROP_COUNT, REG_SKIP_COUNT, REG_FMA_FLAGS,
     REG_EPOCH_COUNT, REG_INTERVAL, REG_PASS_CYCLES, REG_EPOCH_CYCLES, REG_FILTER_CYCLES, REG_DT, REG_R_CODE,
-    REG_R_DOPP, REG_UPDATE_COUNT};
+    REG_R_DOPP, REG_UPDATE_COUNT, REG_LOCK_LOST};
 
   // Inputs change this long after the clock edge, never at it, so that
   // registers on gated clocks see the same values as the others.
diff -ruN a/tb/tests_apb.svh b/tb/tests_apb.svh
--- a/tb/tests_apb.svh
+++ b/tb/tests_apb.svh
@@ -39,7 +39,7 @@
   task automatic test_apb_map();
     logic [31:0] data;
     bit err;
-    logic [15:0] unmapped [10] = '{16'h00A0, 16'h00FC, 16'h0100, 16'h1000, 16'h1FFC, 16'h6800, 16'h7FFC, 16'h8400,
+    logic [15:0] unmapped [10] = '{16'h00A4, 16'h00FC, 16'h0100, 16'h1000, 16'h1FFC, 16'h6800, 16'h7FFC, 16'h8400,
                                    16'hC000, 16'hFFFC};
     int slots [4] = '{0, 7, 8, 15};
     int bytes [4] = '{0, 1, 126, 127};
@@ -90,6 +90,8 @@
     expect_read(REG_FMA_FLAGS, 32'h0, 32'hFFFF_FFFF, "FMA_FLAGS after writing ones");
     write32(REG_STATUS, 32'hFFFF_FFFF);
     expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones");
+    write32(REG_LOCK_LOST, 32'hFFFF_FFFF);
+    expect_read(REG_LOCK_LOST, 32'h0, 32'hFFFF_FFFF, "LOCK_LOST after writing ones");
 
     // CTRL, and a filter enable that stays pending without epochs
     expect_read(REG_CTRL, CTRL_CAPTURE, 32'hFFFF_FFFF, "CTRL reset value");
diff -ruN a/tb/tests_lock_lost.svh b/tb/tests_lock_lost.svh
--- a/tb/tests_lock_lost.svh
+++ b/tb/tests_lock_lost.svh
@@ -0,0 +1,634 @@
+// Loss-of-lock flag run
+
+  // Checks of the run
+  localparam int LOST_CHECKS = 8;
+  localparam string LOST_CHECK_NAME [LOST_CHECKS] = '{
+    "1 fall by a failed lock test",
+    "2 fall by a restart of all sums",
+    "3 host clear",
+    "4 byte strobes",
+    "5 fall and clear in one core cycle",
+    "6 first transfer after each reset",
+    "7 core reset in mid-traffic",
+    "8 bits 31:12 and the map"};
+
+  int lost_errors [LOST_CHECKS] = '{default: 0};
+  int lost_evidence [LOST_CHECKS] = '{default: 0};
+
+  function automatic void lost_fail(input int check, input string message);
+    lost_errors[check - 1]++;
+    fail($sformatf("check %0d: %s", check, message));
+  endfunction
+
+  function automatic void lost_pass(input int check);
+    lost_evidence[check - 1]++;
+  endfunction
+
+  // Read LOCK_LOST and compare the whole word
+  task automatic expect_lost(input logic [31:0] expected, input int check, input string what);
+    logic [31:0] data;
+    bit err;
+    apb_read(REG_LOCK_LOST, data, err);
+    if (err)
+      lost_fail(check, $sformatf("LOCK_LOST %s: pslverr", what));
+    else if (data !== expected)
+      lost_fail(check, $sformatf("LOCK_LOST %s: %08h, expected %08h", what, data, expected));
+    else
+      lost_pass(check);
+  endtask
+
+  task automatic write_lost(input logic [31:0] data, input int check, input logic [3:0] strb = 4'hF);
+    bit err;
+    apb_write(REG_LOCK_LOST, data, err, strb);
+    if (err)
+      lost_fail(check, $sformatf("write %08h with pstrb %04b to LOCK_LOST: pslverr", data, strb));
+  endtask
+
+  // Read LOCK_LOST from the first transfer on until the core answers
+  task automatic first_lost_read(input logic [31:0] expected, input int check, input string what,
+                                 input int start = APB_NEXT_EDGE);
+    logic [31:0] data;
+    bit err;
+    int refused = 0;
+    apb_read(REG_LOCK_LOST, data, err, start);
+    while (err && refused < 200) begin
+      refused++;
+      apb_read(REG_LOCK_LOST, data, err);
+    end
+    $display("LOST first LOCK_LOST read %s: %08h after %0d refused", what, data, refused);
+    if (err)
+      lost_fail(check, $sformatf("LOCK_LOST %s: still pslverr after %0d reads", what, refused));
+    else if (data !== expected)
+      lost_fail(check, $sformatf("first LOCK_LOST read %s: %08h, expected %08h", what, data, expected));
+    else
+      lost_pass(check);
+  endtask
+
+  // Constant blocks on the fast sample clock
+  // Every epoch of the run follows a write of RUN, so no block needs the
+  // nominal interval and none breaks. A block is started only once
+  // the core owns the previous one, so the capture never writes a buffer
+  // in use.
+  bit still_block_done = 1'b0;
+
+  task automatic play_still_block();
+    still_block_done = 1'b0;
+    sample_fast = 1'b1;
+    for (int s = 0; s < BLOCK_SAMPLES; s++) begin
+      wait_sample();
+      #(DRIVE_DELAY);
+      sample_valid = 1'b1;
+      {sample_q, sample_i} = 4'b0000;
+    end
+    wait_sample();
+    #(DRIVE_DELAY);
+    sample_valid = 1'b0;
+    sample_fast = 1'b0;
+    still_block_done = 1'b1;
+  endtask
+
+  function automatic int find_detection(input int channel, input int from);
+    for (int k = from; k < packets.size(); k++)
+      if (packet_type(packets[k]) == 1 && packet_channel(packets[k]) == channel)
+        return k;
+    return -1;
+  endfunction
+
+  task automatic wait_detection(input int channel, input int from, output int index);
+    index = find_detection(channel, from);
+    while (index < 0) begin
+      wait_rise(PCLK);
+      index = find_detection(channel, from);
+    end
+  endtask
+
+  // Probes against the falls of LOCK
+  // A change of LOCK[c] is seen only through its detection packet, which
+  // follows it by a fixed number of core cycles. Each probe is one transfer
+  // launched at a chosen pclk rise and placed by its offset from the
+  // packet's last word. The core serves a transfer in a cycle set by the
+  // first core edge that sees the request, so the serving cycle moves by one
+  // for every core period of offset. Reads of LOCK near the rises of the
+  // first epoch bracket the offset at which the serving cycle becomes the
+  // cycle in which LOCK changes (the change's cycle), halving the bracket at
+  // each read. The falls of the second epoch then take LOCK_LOST clears and
+  // reads spread over the change's cycle and the cycle after it. A read and
+  // a write launched at the same edge are taken to be served in the same
+  // core cycle.
+  //
+  // pclk is asynchronous to core_clk, so before each probe the run moves
+  // pclk to rise at the chosen launch time, which it can reach at every lane
+  // count. Detections three passes apart drift against pclk by only 0.404 ns
+  // at 30 lanes and 0.544 ns at 32, too little to sweep the core cycle. The
+  // launch is kept on an even picosecond, and core_clk rises on odd ones at
+  // the sign-off period, so the two clocks never rise together.
+  localparam int PROBE_NONE  = 0;
+  localparam int PROBE_LOCK  = 1;
+  localparam int PROBE_READ  = 2;
+  localparam int PROBE_CLEAR = 3;
+
+  typedef struct {
+    int     kind;
+    int     channel;
+    bit     fall;
+    longint offset_ps;
+    bit     value;
+  } probe_t;
+
+  probe_t probes[$];
+  longint core_ps;
+  bit     change_old_seen = 1'b0;
+  bit     change_new_seen = 1'b0;
+  longint change_old_ps = 0;
+  longint change_new_ps = 0;
+
+  // Probes of the falls in channel order: kind, cycle (0 the change's, 1 the
+  // one after) and place in sixths of the part of that cycle which the
+  // bracket makes certain
+  localparam int FALL_PROBES = 10;
+  localparam int FALL_KIND [FALL_PROBES] = '{PROBE_CLEAR, PROBE_READ, PROBE_READ, PROBE_CLEAR, PROBE_CLEAR,
+                                             PROBE_READ, PROBE_READ, PROBE_CLEAR, PROBE_CLEAR, PROBE_READ};
+  localparam int FALL_CYCLE [FALL_PROBES] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
+  localparam int FALL_SIXTH [FALL_PROBES] = '{1, 1, 2, 2, 3, 3, 4, 4, 5, 5};
+  int fall_probes_planned = 0;
+
+  function automatic string probe_name(input int kind);
+    case (kind)
+      PROBE_LOCK:  return "LOCK read";
+      PROBE_READ:  return "LOCK_LOST read";
+      PROBE_CLEAR: return "LOCK_LOST clear";
+      default:     return "none";
+    endcase
+  endfunction
+
+  // Choose the probe for a detection expected at predicted_ps
+  // A probe at an offset from new to old plus one core period is served in
+  // the change's cycle, and one a core period later in the cycle after.
+  function automatic void plan_probe(input bit fall, input longint predicted_ps, output int kind,
+                                     output longint launch_ps);
+    longint target;
+    kind = PROBE_NONE;
+    launch_ps = 0;
+
+    // Place a clear or a read in the change's cycle or the cycle after it
+    if (fall && change_old_seen && change_new_seen && change_new_ps < change_old_ps + core_ps &&
+        fall_probes_planned < FALL_PROBES) begin
+      int n = fall_probes_planned;
+      longint low = change_new_ps + FALL_CYCLE[n] * core_ps;
+      longint high = change_old_ps + (FALL_CYCLE[n] + 1) * core_ps;
+      kind = FALL_KIND[n];
+      target = low + (high - low) * FALL_SIXTH[n] / 6;
+      fall_probes_planned++;
+
+    // Narrow the bracket of the change with a LOCK read
+    end else if (!(change_old_seen && change_new_seen && change_new_ps - change_old_ps <= 500)) begin
+      kind = PROBE_LOCK;
+      if (!change_old_seen && !change_new_seen)
+        target = -150000;
+      else if (!change_old_seen)
+        target = change_new_ps - 60000;
+      else if (!change_new_seen)
+        target = change_old_ps + 60000;
+      else
+        target = (change_old_ps + change_new_ps) / 2;
+    end else begin
+      return;
+    end
+    launch_ps = predicted_ps + target;
+    if (launch_ps % 2 != 0)
+      launch_ps++;
+  endfunction
+
+  // Move pclk so that it rises at the given time
+  // One low phase is lengthened by less than a period, and none is
+  // shortened. The bus is held idle from before that phase to its end, so
+  // no transfer sees the move.
+  task automatic move_pclk(input longint rise_ps);
+    bit waited;
+    apb_claim(waited);
+
+    // Step off any pclk edge, so that the fall that takes the stretch is certain
+    #(DRIVE_DELAY);
+    delay_to(stretch_pclk(rise_ps));
+    if ((rise_ps - now_ps()) % (2 * half_ps[PCLK]) != 0)
+      fail($sformatf("pclk rose at %0d ps after its move, not a whole number of periods before %0d ps", now_ps(),
+                     rise_ps));
+    apb_busy = 1'b0;
+  endtask
+
+  // One probe near the detection of a channel, then LOCK and LOCK_LOST
+  logic [11:0] lost_model = '0;
+  logic [11:0] lock_model = '0;
+
+  task automatic probe_detection(input int channel, input longint predicted_ps, input int from, output int index,
+                                 input bit probe_on = 1'b1);
+    int kind;
+    longint launch_ps;
+    logic [31:0] probed = '0;
+    logic [31:0] data;
+    logic [31:0] lock_now;
+    bit err;
+    bit probe_err = 1'b0;
+    bit was_locked = lock_model[channel];
+    bit lock_bit;
+    bit changed;
+    probe_t probe;
+
+    kind = PROBE_NONE;
+    if (probe_on)
+      plan_probe(was_locked, predicted_ps, kind, launch_ps);
+    if (kind != PROBE_NONE && launch_ps - now_ps() < 100000) begin
+      $display("LOST probe of channel %0d dropped, its edge has passed", channel);
+      kind = PROBE_NONE;
+    end
+    if (kind != PROBE_NONE) begin
+      move_pclk(launch_ps);
+      // Wait until just before the edge, since the master drives from the next one
+      delay_to(launch_ps - 5000);
+      if (next_rise(PCLK) != launch_ps)
+        fail($sformatf("probe of channel %0d: the next pclk edge is not the planned one", channel));
+      if (kind == PROBE_CLEAR)
+        apb_write(REG_LOCK_LOST, 32'(1) << channel, probe_err);
+      else
+        apb_read(kind == PROBE_LOCK ? REG_LOCK : REG_LOCK_LOST, probed, probe_err);
+      if (probe_err)
+        lost_fail(5, $sformatf("%s probe of channel %0d: pslverr", probe_name(kind), channel));
+    end
+    wait_detection(channel, from, index);
+    lock_bit = packet_lock(packets[index]);
+    changed = (lock_bit != was_locked);
+
+    // Follow-up reads
+    read32(REG_LOCK, lock_now);
+    if (lock_now[channel] !== lock_bit)
+      fail($sformatf("LOCK[%0d] reads %b after a detection packet with lock %b", channel, lock_now[channel], lock_bit));
+    apb_read(REG_LOCK_LOST, data, err);
+    lock_model[channel] = lock_bit;
+    if (err)
+      lost_fail(1, $sformatf("LOCK_LOST read after the detection of channel %0d: pslverr", channel));
+    else if (!(was_locked && !lock_bit)) begin
+      if (data[11:0] !== lost_model || data[31:12] !== 0)
+        lost_fail(1, $sformatf("LOCK_LOST %08h after channel %0d %s lock, expected %03h", data, channel,
+                               lock_bit ? "kept or gained" : "stayed without", lost_model));
+      else
+        lost_pass(1);
+    end else begin
+      logic [11:0] others = 12'hFFF & ~(12'(1) << channel);
+      if ((data[11:0] & others) !== (lost_model & others) || data[31:12] !== 0)
+        lost_fail(1, $sformatf("LOCK_LOST %08h after channel %0d lost lock, other bits expected %03h", data, channel,
+                               lost_model & others));
+      else if (kind != PROBE_CLEAR && !data[channel])
+        lost_fail(1, $sformatf("LOCK_LOST[%0d] clear after its lock test failed", channel));
+      else
+        lost_pass(1);
+      lost_model[channel] = data[channel];
+    end
+
+    // Record the probe, or move the bracket of the change
+    if (kind == PROBE_NONE || probe_err || (kind != PROBE_LOCK && err))
+      return;
+    if (!changed) begin
+      $display("LOST probe of channel %0d not used: LOCK did not change", channel);
+      return;
+    end
+    probe.kind = kind;
+    probe.channel = channel;
+    probe.fall = was_locked;
+    probe.offset_ps = launch_ps - packet_ps(index);
+    probe.value = (kind == PROBE_CLEAR) ? data[channel] : probed[channel];
+    probes.push_back(probe);
+    if (kind == PROBE_LOCK) begin
+      if (probe.value == lock_bit) begin
+        if (!change_new_seen || probe.offset_ps < change_new_ps)
+          change_new_ps = probe.offset_ps;
+        change_new_seen = 1'b1;
+      end else begin
+        if (!change_old_seen || probe.offset_ps > change_old_ps)
+          change_old_ps = probe.offset_ps;
+        change_old_seen = 1'b1;
+      end
+    end
+    $display("LOST probe channel %0d %s: %s at %0.3f ns from the packet (%0.3f planned) gave %b", channel,
+             was_locked ? "fall" : "rise", probe_name(kind), probe.offset_ps / 1000.0,
+             (launch_ps - predicted_ps) / 1000.0, probe.value);
+  endtask
+
+  // Judge the probes against the final bracket of the change's cycle
+  // A probe at an offset no later than the bracket's old end plus one core
+  // period is served no later than the change's cycle; one at least one
+  // core period past the new end is served in a later cycle.
+  task automatic judge_probes();
+    int same_clears = 0;
+    int unjudged = 0;
+    int landed [4] = '{0, 0, 0, 0};
+    int placed [4] = '{0, 0, 0, 0};
+    bit short_of_plan = 1'b0;
+    if (!change_old_seen || !change_new_seen || change_new_ps <= change_old_ps) begin
+      lost_fail(5, $sformatf("LOCK reads give no bracket of the change (old %0d ps, new %0d ps, seen %b%b)",
+                             change_old_ps, change_new_ps, change_old_seen, change_new_seen));
+      return;
+    end
+    $display("LOST change's cycle begins between %0.3f and %0.3f ns from the packet", change_old_ps / 1000.0,
+             change_new_ps / 1000.0);
+    foreach (probes[k]) begin
+      probe_t probe = probes[k];
+      bit not_later = probe.offset_ps <= change_old_ps + core_ps;
+      bit same = not_later && probe.offset_ps >= change_new_ps;
+      bit later = probe.offset_ps >= change_new_ps + core_ps;
+      string where = same ? "in the change's cycle" : not_later ? "before the change's cycle" :
+                     later ? "after the change's cycle" : "not placed";
+      if (probe.kind == PROBE_LOCK || !probe.fall)
+        continue;
+      if (!not_later && !later) begin
+        unjudged++;
+        $display("LOST %s of channel %0d at %0.3f ns not judged", probe_name(probe.kind), probe.channel,
+                 probe.offset_ps / 1000.0);
+        continue;
+      end
+      $display("LOST %s of channel %0d at %0.3f ns, %s: %b", probe_name(probe.kind), probe.channel,
+               probe.offset_ps / 1000.0, where, probe.value);
+      if (same || (later && probe.offset_ps <= change_old_ps + 2 * core_ps))
+        landed[(same ? 0 : 2) + (probe.kind == PROBE_CLEAR ? 0 : 1)]++;
+      if (probe.kind == PROBE_READ) begin
+        // The flag is set in the cycle after the fall
+        if (probe.value !== later)
+          lost_fail(1, $sformatf("LOCK_LOST[%0d] read %b %s", probe.channel, probe.value, where));
+        else
+          lost_pass(1);
+      end else begin
+        // A clear no later than the fall's cycle leaves the flag set
+        if (probe.value !== not_later)
+          lost_fail(5, $sformatf("clear of LOCK_LOST[%0d] %s left it %s", probe.channel, where,
+                                 probe.value ? "set" : "clear"));
+        else
+          lost_pass(5);
+        if (same)
+          same_clears++;
+      end
+    end
+    $display("LOST %0d clears landed in the cycle of a fall, %0d probes not judged", same_clears, unjudged);
+    if (same_clears == 0)
+      lost_fail(5, "no clear landed in the cycle of a fall");
+
+    // Every probe of a fall lands where it was placed
+    for (int n = 0; n < FALL_PROBES; n++)
+      placed[2 * FALL_CYCLE[n] + (FALL_KIND[n] == PROBE_CLEAR ? 0 : 1)]++;
+    for (int k = 0; k < 4; k++)
+      if (landed[k] < placed[k])
+        short_of_plan = 1'b1;
+    $display("LOST landed: fall cycle %0d clears %0d reads, next cycle %0d clears %0d reads", landed[0], landed[1],
+             landed[2], landed[3]);
+    if (short_of_plan)
+      lost_fail(5, {$sformatf("%0d clears and %0d reads landed in the cycle of a fall and %0d and %0d in the cycle",
+                              landed[0], landed[1], landed[2], landed[3]),
+                    $sformatf(" after, of %0d, %0d, %0d and %0d placed", placed[0], placed[1], placed[2], placed[3])});
+  endtask
+
+  // Channels on a constant stream
+  // Every sample is +1 and every code stands still, so bin 1, whose carrier
+  // stands still too, has the same power in every lane, while the carriers
+  // of bins 0 and 2 turn an octant a sample and sum to 0. Every detection
+  // then peaks at bin 1, lane 0 and takes the same time, and LOCK_RATIO
+  // alone decides its lock test: it passes up to 49 and fails above.
+  task automatic lost_setup();
+    for (int k = 0; k < 128; k++)
+      write32(code_address(0, k), {24'h0, 8'($urandom)});
+    for (int c = 0; c < 12; c++) begin
+      write32(grid_address(72 * lanes + 4 * c), {11'(100 * c + 7), 21'h0});
+      write32(grid_address(72 * lanes + 4 * c + 1), 32'h0);
+      write32(grid_address(72 * lanes + 4 * c + 2), 32'h0);
+      write32(grid_address(72 * lanes + 4 * c + 3), 32'h0);
+    end
+    write32(REG_BIN_STEP, 32'h2000_0000);
+    write32(REG_LOCK_RATIO, 32'd0);
+    write32(REG_CHAN_EN, 32'h0000_0FFF);
+  endtask
+
+  function automatic logic [11:0] strobed_clear(input logic [31:0] data, input logic [3:0] strb);
+    return {strb[1] ? data[11:8] : 4'h0, strb[0] ? data[7:0] : 8'h0};
+  endfunction
+
+  // Clear under the given strobes and compare with the expected flags
+  task automatic clear_and_check(inout logic [11:0] flags, input logic [31:0] data, input logic [3:0] strb,
+                                 input int check);
+    write_lost(data, check, strb);
+    flags &= ~strobed_clear(data, strb);
+    expect_lost({20'h0, flags}, check, $sformatf("after a write of %08h with pstrb %04b", data, strb));
+  endtask
+
+  task automatic wait_epoch_detection(input int channel, input int from, input int epoch, output int index);
+    wait_detection(channel, from, index);
+    if (packet_epoch(packets[index]) != epoch)
+      fail($sformatf("detection of channel %0d carries epoch %0d, expected %0d", channel,
+                     packet_epoch(packets[index]), epoch));
+  endtask
+
+  task automatic test_lock_lost();
+    int index;
+    int from;
+    longint spacing_ps;
+    logic [31:0] data;
+    logic [11:0] flags;
+    bit err;
+    int polls;
+
+    // Power-up, with LOCK_LOST read from the first transfer after core_rst_n
+    core_rst_n = 1'b0;
+    presetn = 1'b0;
+    sample_rst_n = 1'b0;
+    sample_valid = 1'b0;
+    #(200.0);
+    sample_rst_n = 1'b1;
+    wait_sample(4);
+    #(3.7);
+    presetn = 1'b1;
+    #(37.0);
+    core_rst_n = 1'b1;
+    first_lost_read(32'h0, 6, "after power-up");
+    read_lanes();
+    watchdog_ns = now_ns() + 4.0e6;
+    core_ps = 2 * half_ps[CORE];
+    spacing_ps = 3 * (1024 + lanes) * core_ps;
+
+    // Epoch 1: every channel gains lock
+    // The first block fills while the channels are set up.
+    from = packets.size();
+    fork
+      play_still_block();
+    join_none
+    lost_setup();
+    write32(REG_CTRL, CTRL_RUN | CTRL_CAPTURE);
+    if (still_block_done)
+      fail("the first block ended before RUN was set");
+    wait_epoch_detection(0, from, 1, index);
+    lock_model[0] = packet_lock(packets[index]);
+    $display("LOST epoch 1 at %0.1f us", now_ns() / 1000.0);
+
+    // Write RUN again, so that the next epoch makes no interval check
+    write32(REG_CTRL, CTRL_CAPTURE);
+    write32(REG_CTRL, CTRL_RUN | CTRL_CAPTURE);
+    fork
+      play_still_block();
+    join_none
+    for (int c = 1; c < 12; c++)
+      probe_detection(c, packet_ps(index) + spacing_ps, index + 1, index);
+    if (lock_model != 12'hFFF)
+      fail($sformatf("LOCK %03h after the first epoch, every channel should have gained lock", lock_model));
+    write32(REG_LOCK_RATIO, 32'd255);
+    expect_lost(32'h0, 1, "once every channel gained lock");
+
+    // Epoch 2: channels 0 to 10 fail their lock tests, channel 11 passes
+    wait_epoch_detection(0, index + 1, 2, index);
+    probe_detection(0, 0, index, index, 1'b0);
+    $display("LOST epoch 2 at %0.1f us", now_ns() / 1000.0);
+
+    // Enable the filter, with RUN written again so that epoch 3 does not break
+    write32(REG_CTRL, CTRL_CAPTURE);
+    write32(REG_CTRL, CTRL_RUN | CTRL_CAPTURE | CTRL_FILTER_EN);
+    fork
+      play_still_block();
+    join_none
+    for (int c = 1; c < 11; c++)
+      probe_detection(c, packet_ps(index) + spacing_ps, index + 1, index);
+    write32(REG_LOCK_RATIO, 32'd0);
+
+    // Read nothing after channel 11, since epoch 3 may already have started
+    wait_epoch_detection(11, index + 1, 2, index);
+    lock_model[11] = packet_lock(packets[index]);
+    if (!lock_model[11])
+      fail("channel 11 failed its lock test at LOCK_RATIO 0");
+    judge_probes();
+
+    // Epoch 3 starts by applying the filter enable, which takes channel 11's lock
+    polls = 0;
+    do begin
+      read32(REG_EPOCH_COUNT, data);
+      polls++;
+    end while (data != 3 && polls < 1000);
+    if (data != 3)
+      lost_fail(2, $sformatf("EPOCH_COUNT %0d, the epoch that applies the filter enable never started", data));
+    read32(REG_LOCK, data);
+    if (data[11:0] != 0)
+      lost_fail(2, $sformatf("LOCK %03h after the epoch start that applied a filter enable", data[11:0]));
+    read32(REG_CTRL, data);
+    if (!(data & CTRL_FILTER_EN))
+      lost_fail(2, "CTRL.FILTER_EN clear, so the filter enable was not applied");
+    read32(REG_STATUS, data);
+    if (data & STATUS_BREAK)
+      lost_fail(2, "STATUS.BREAK set, so the sums restarted on a break");
+    flags = lost_model | lock_model;
+    expect_lost({20'h0, flags}, 2, "after the epoch start that applied a filter enable");
+    if (!lock_model[11] || lost_model[11])
+      lost_fail(2, "channel 11 did not hold lock up to the restart");
+    lock_model = '0;
+    write32(REG_CTRL, CTRL_RUN | CTRL_CAPTURE);
+
+    // Start the block of the epoch after the core reset, since the capture
+    // goes on through that reset
+    fork
+      play_still_block();
+    join_none
+
+    // Bits 31:12, and the neighbouring offsets still unmapped
+    apb_read(REG_LOCK_LOST, data, err);
+    if (err || data[31:12] != 0)
+      lost_fail(8, $sformatf("LOCK_LOST read %08h%s with flags set", data, err ? " with pslverr" : ""));
+    else
+      lost_pass(8);
+    write_lost(32'hFFFF_F000, 8);
+    expect_lost({20'h0, flags}, 8, "after a write of ones to bits 31:12");
+    for (int k = 0; k < 2; k++) begin
+      logic [15:0] addr = k ? 16'h00FC : 16'h00A4;
+      apb_read(addr, data, err);
+      if (!err)
+        lost_fail(8, $sformatf("read %04h completed without pslverr", addr));
+      else
+        lost_pass(8);
+    end
+
+    // APB reset alone keeps the flags
+    wait_rise(PCLK);
+    #(DRIVE_DELAY);
+    presetn = 1'b0;
+    #(100.0);
+    presetn = 1'b1;
+    apb_read(REG_LOCK_LOST, data, err, APB_NOW);
+    if (err)
+      lost_fail(6, "LOCK_LOST read in the first pclk cycle after presetn: pslverr");
+    else if (data !== {20'h0, flags})
+      lost_fail(6, $sformatf("LOCK_LOST read in the first pclk cycle after presetn: %08h, expected %08h", data,
+                             {20'h0, flags}));
+    else
+      lost_pass(6);
+
+    // Host clear of some flags
+    if ((flags & 12'h021) == 0 || (flags & ~12'h021) == 0)
+      lost_fail(3, $sformatf("flags %03h leave nothing to clear or nothing to keep", flags));
+    clear_and_check(flags, 32'h0000_0021, 4'hF, 3);
+    clear_and_check(flags, 32'h0000_0000, 4'hF, 3);
+
+    // Each byte strobe alone, keeping channel 11's flag for the core reset
+    if (flags[10:8] == 0 || flags[7:0] == 0)
+      lost_fail(4, $sformatf("flags %03h, nothing to clear in a byte before the strobe writes", flags));
+    clear_and_check(flags, 32'h0000_0F00, 4'b0001, 4);
+    clear_and_check(flags, 32'h0000_00FF, 4'b0010, 4);
+    clear_and_check(flags, 32'hFFFF_FFFF, 4'b1100, 4);
+    clear_and_check(flags, 32'h0000_00FF, 4'b0001, 4);
+    clear_and_check(flags, 32'h0000_0700, 4'b0010, 4);
+
+    // Core reset with a packet on the port and a LOCK_LOST read in flight
+    // The receiver holds result_ready low from the packet's first word until
+    // core_rst_n falls, as in the resets run.
+    arm_cut();
+    `WAIT_FOR(partial_length != 0)
+    $display("LOST core_rst_n at %0.1f us with LOCK_LOST %03h, %0d words of a packet taken",
+             partial_first_ns / 1000.0, flags, partial_length);
+    fork
+      begin
+        apb_read(REG_LOCK_LOST, data, err);
+        if (!err && data !== {20'h0, flags})
+          lost_fail(7, $sformatf("LOCK_LOST read cut by core_rst_n returned %08h", data));
+      end
+      begin
+        delay_to(longint'(partial_first_ns * 1000.0) + 40100);
+        core_rst_n = 1'b0;
+        if (cut_fault() != "")
+          lost_fail(7, cut_fault());
+        else
+          lost_pass(7);
+        set_ready(1'b0, 100);
+        #(150.0);
+        core_rst_n = 1'b1;
+        first_lost_read(32'h0, 6, "after core_rst_n in mid-traffic");
+      end
+    join
+    if (flags == 0)
+      lost_fail(7, "no flag was set at the core reset");
+    expect_lost(32'h0, 7, "after core_rst_n in mid-traffic");
+    check_reset_values("after core_rst_n in the loss-of-lock run");
+
+    // Traffic after the reset: an epoch in which channel 0 gains lock
+    write32(REG_BIN_STEP, 32'h2000_0000);
+    write32(REG_CHAN_EN, 32'h0000_0FFF);
+    write32(REG_CTRL, CTRL_RUN | CTRL_CAPTURE);
+    if (still_block_done)
+      fail("the block after core_rst_n ended before RUN was set");
+    write_lost(32'hFFFF_FFFF, 7);
+    expect_lost(32'h0, 7, "after a clear of nothing");
+    from = packets.size();
+    wait_epoch_detection(0, from, 1, index);
+    read32(REG_LOCK, data);
+    if (data[11:0] != 12'h001)
+      lost_fail(7, $sformatf("LOCK %03h once channel 0 gained lock after core_rst_n", data[11:0]));
+    expect_lost(32'h0, 7, "once channel 0 gained lock after core_rst_n");
+
+    // Leave the port between packets
+    `WAIT_FOR(partial_length == 0)
+
+    for (int k = 0; k < LOST_CHECKS; k++) begin
+      if (lost_evidence[k] == 0 && lost_errors[k] == 0)
+        lost_fail(k + 1, "not exercised");
+      $display("CHECK %s: %s (%0d comparisons, %0d errors)", LOST_CHECK_NAME[k], lost_errors[k] == 0 ? "pass" : "FAIL",
+               lost_evidence[k], lost_errors[k]);
+    end
+  endtask
diff -ruN a/tb/vector_tracker_tb.sv b/tb/vector_tracker_tb.sv
--- a/tb/vector_tracker_tb.sv
+++ b/tb/vector_tracker_tb.sv
@@ -277,6 +277,7 @@
   `include "tests_model.svh"
   `include "tests_reset.svh"
   `include "tests_apb.svh"
+  `include "tests_lock_lost.svh"
 
   // Watchdog
   initial begin
@@ -301,6 +302,7 @@
       "toggle_resets":   test_toggle_resets();
       "handshake_sweep": test_handshake_sweep();
       "apb_map":         test_apb_map();
+      "lock_lost":       test_lock_lost();
       default:           fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
