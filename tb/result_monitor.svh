// Result stream receiver

  typedef struct {
    int          length;
    logic [31:0] word [4];
    realtime     at_ns;
    longint      at_cycle;
  } packet_t;

  packet_t packets[$];
  int      packets_received = 0;
  int      words_received = 0;
  logic [31:0] partial_word [4];
  int      partial_length = 0;
  realtime partial_first_ns = 0.0;

  // Expected words, compared as they arrive
  logic [31:0] expect_word[$];
  logic [31:0] expect_mask[$];
  bit          expect_last[$];
  bit          check_words = 1'b0;
  int          check_word_limit = -1;
  int          words_checked = 0;

  // Back-pressure: result_ready low while held, else high with the given odds
  bit      ready_hold_low = 1'b0;
  int      ready_percent  = 100;
  longint  ready_change_ps = -1;

  // Holds set by the receiver as it takes a word, since a thread woken for
  // that word would act only at a later edge
  int      hold_after_packets = -1;
  bit      cut_armed = 1'b0;

  function automatic void set_ready(input bit hold_low, input int percent);
    if (hold_low != ready_hold_low || percent != ready_percent)
      ready_change_ps = now_ps();
    ready_hold_low = hold_low;
    ready_percent = percent;
  endfunction

  // Drive result_ready after the edge, and only while it can change
  // The driver looks at every core_clk rise, which is a time step of the
  // design's anyway, and drives only while result_ready is random or a cut
  // is armed, or once a setting changed before that rise. A drive in every
  // cycle costs a time step of its own per cycle.
  initial begin
    bit      idle = 1'b0;
    longint  idle_ps = -1;
    start_clocks();
    forever begin
      wait_rise(CORE);
      if (!idle || cut_armed || (ready_change_ps > idle_ps && ready_change_ps < now_ps())) begin
        #(DRIVE_DELAY);
        result_ready = !ready_hold_low && ($urandom_range(99) < ready_percent);
        idle = result_ready && ready_percent >= 100 && !cut_armed;
        idle_ps = now_ps();
      end
    end
  end

  function automatic longint core_cycle();
    return longint'(now_ns() / core_period);
  endfunction

  function automatic int packet_length(input logic [31:0] word0);
    case (word0[31:28])
      4'd1:    return 4;
      4'd2:    return 2;
      4'd3:    return 2;
      default: return 0;
    endcase
  endfunction

  // Take one word and check it against the expected stream
  task automatic take_word(input logic [31:0] data, input logic last);
    int length;
    if (check_words && check_word_limit >= 0 && words_checked >= check_word_limit) begin
      words_checked++;
    end else if (check_words) begin
      if (words_checked >= expect_word.size()) begin
        fail($sformatf("result word %0d (%08h) beyond the %0d expected", words_received, data, expect_word.size()));
      end else begin
        if (((data ^ expect_word[words_checked]) & expect_mask[words_checked]) != 0 ||
            last !== expect_last[words_checked])
          fail($sformatf("result word %0d (packet %0d): %08h last %b, expected %08h last %b under mask %08h",
                         words_checked, packets_received, data, last, expect_word[words_checked],
                         expect_last[words_checked], expect_mask[words_checked]));
      end
      words_checked++;
    end
    words_received++;

    partial_word[partial_length] = data;
    partial_length++;
    length = packet_length(partial_word[0]);
    if (partial_length == 1)
      partial_first_ns = now_ns();

    // Hold the port from the first word of the packet to cut
    if (cut_armed && partial_length == 1) begin
      cut_armed = 1'b0;
      set_ready(1'b1, ready_percent);
    end
    if (length == 0) begin
      fail($sformatf("result packet of unknown type %08h", partial_word[0]));
      partial_length = 0;
    end else if (last) begin
      if (partial_length != length)
        fail($sformatf("result packet %08h ended after %0d words, expected %0d", partial_word[0],
                       partial_length, length));
      begin
        packet_t packet;
        packet.length = partial_length;
        for (int k = 0; k < 4; k++)
          packet.word[k] = (k < partial_length) ? partial_word[k] : 32'h0;
        packet.at_ns = now_ns();
        packet.at_cycle = core_cycle();
        packets.push_back(packet);
      end
      packets_received++;
      partial_length = 0;
      if (packets_received == hold_after_packets)
        set_ready(1'b1, ready_percent);
    end else if (partial_length >= length) begin
      fail($sformatf("result packet %08h has no last word after %0d words", partial_word[0], partial_length));
      partial_length = 0;
    end
  endtask

  // Watch the port
  bit          core_reset_seen = 1'b0;
  bit          held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  always @(negedge core_rst_n) core_reset_seen = 1'b1;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || core_reset_seen) begin
      if (core_rst_n !== 1'b1 && result_valid !== 1'b0)
        fail("result_valid high while core_rst_n is asserted");
      core_reset_seen = 1'b0;
      partial_length = 0;
      held_valid = 1'b0;
    end else begin
      if (held_valid) begin
        if (result_valid !== 1'b1)
          fail("result_valid fell before its word was taken");
        else if (result_data !== held_data || result_last !== held_last)
          fail($sformatf("result word changed from %08h to %08h while result_ready was 0", held_data, result_data));
      end
      if (result_valid !== 1'b0 && result_valid !== 1'b1)
        fail("result_valid unknown after reset");
      held_valid = (result_valid === 1'b1) && !result_ready;
      held_data = result_data;
      held_last = result_last;
      if (result_valid === 1'b1 && result_ready)
        take_word(result_data, result_last);
    end
  end

  function automatic longint packet_ps(input int index);
    return longint'(packets[index].at_ns * 1000.0);
  endfunction

  // Packets complete before now, whether or not the receiver has taken a
  // word at this very edge
  function automatic int packets_before_now();
    int count = packets_received;
    while (count > 0 && packets[count - 1].at_ns >= now_ns())
      count--;
    return count;
  endfunction

  // Arm the cut of the next packet by core_rst_n, with result_ready high
  // until its first word is taken
  task automatic arm_cut();
    set_ready(1'b0, 100);
    cut_armed = 1'b1;
  endtask

  // At the fall of core_rst_n the packet to cut must be in flight, with its
  // first word alone taken, as the hold from that word leaves it
  function automatic string cut_fault();
    int length = packet_length(partial_word[0]);
    if (partial_length == 1 && length > 1)
      return "";
    return {$sformatf("packet %08h to cut holds %0d of its %0d words as core_rst_n falls,", partial_word[0],
                      partial_length, length), " expected partly taken, its first word alone"};
  endfunction

  task automatic check_monitor_end();
    if (partial_length != 0)
      fail($sformatf("run ended inside a result packet (%0d words)", partial_length));
    if (check_words && check_word_limit < 0 && words_checked != expect_word.size())
      fail($sformatf("%0d result words received of the %0d expected", words_checked, expect_word.size()));
  endtask

  // Packet fields
  function automatic int packet_type(input packet_t packet);
    return packet.word[0][31:28];
  endfunction

  function automatic int packet_epoch(input packet_t packet);
    return packet.word[0][7:0];
  endfunction

  function automatic int packet_channel(input packet_t packet);
    return packet.word[0][27:24];
  endfunction

  function automatic bit packet_lock(input packet_t packet);
    return packet.word[0][23];
  endfunction
