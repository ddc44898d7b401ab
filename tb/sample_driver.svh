// Sample stream driver

  localparam int MAX_SAMPLES = 1 << 17;

  logic [3:0] samples [MAX_SAMPLES];
  int sample_total = 0;

  typedef struct {
    int index;
    int reset_cycles;
    int idle_cycles;
  } sample_reset_t;

  sample_reset_t sample_resets[$];

  // Stream state
  bit      stream_running = 1'b0;
  bit      stream_done = 1'b0;
  bit      stream_stop = 1'b0;
  int      samples_sent = 0;
  int      fresh_samples = 0;
  int      blocks_sent = 0;
  realtime block_end_ns[$];
  realtime sample_reset_release_ns[$];

  // Repeat the first block, restarting it after each reset
  bit periodic = 1'b0;

  // A reset asked for by a test, taken before the next sample
  bit sample_reset_request = 1'b0;
  int request_reset_cycles = 2;
  int request_idle_cycles = 8;
  bit request_junk = 1'b0;

  // Pulse the sample-domain reset between samples
  // It ends on the edge that presents the next sample, so the stream has
  // exactly reset_cycles + idle_cycles cycles without a sample. With junk,
  // random samples are presented with sample_valid 1 from the release up to
  // the capture's start edge, and the capture must not take them.
  task automatic sample_reset_pulse(input int reset_cycles, input int idle_cycles, input bit junk = 1'b0);
    wait_sample();
    #(DRIVE_DELAY);
    sample_valid = 1'b0;
    sample_rst_n = 1'b0;
    wait_sample(reset_cycles);
    #(DRIVE_DELAY);
    sample_rst_n = 1'b1;
    sample_reset_release_ns.push_back(now_ns());
    fresh_samples = 0;
    for (int k = 0; k < idle_cycles; k++) begin
      if (junk) begin
        sample_valid = (k < CAPTURE_START_EDGE - 1);
        {sample_q, sample_i} = 4'($urandom);
      end
      wait_sample();
      if (junk && k < idle_cycles - 1)
        #(DRIVE_DELAY);
    end
  endtask

  // Present each sample once, sample_valid 1 throughout
  task automatic drive_samples(input int first = 0, input int count = -1);
    int next_reset = 0;
    int last = (count < 0) ? sample_total : first + count;
    stream_running = 1'b1;
    stream_done = 1'b0;
    for (int i = first; i < last && !stream_stop; i++) begin
      bit on_edge = 1'b0;
      while (next_reset < sample_resets.size() && sample_resets[next_reset].index < i)
        next_reset++;
      if (next_reset < sample_resets.size() && sample_resets[next_reset].index == i) begin
        sample_reset_pulse(sample_resets[next_reset].reset_cycles, sample_resets[next_reset].idle_cycles);
        next_reset++;
        on_edge = 1'b1;
      end
      if (sample_reset_request) begin
        sample_reset_pulse(request_reset_cycles, request_idle_cycles, request_junk);
        sample_reset_request = 1'b0;
        on_edge = 1'b1;
      end
      if (!on_edge)
        wait_sample();
      #(DRIVE_DELAY);
      sample_valid = 1'b1;
      {sample_q, sample_i} = periodic ? samples[fresh_samples % BLOCK_SAMPLES] : samples[i % MAX_SAMPLES];
      samples_sent++;
      fresh_samples++;
      if (fresh_samples % BLOCK_SAMPLES == 0) begin
        blocks_sent++;
        block_end_ns.push_back(now_ns() - DRIVE_DELAY +
                               (sample_fast ? (fast_sample_period() + sample_period) / 2.0 : sample_period));
        sample_fast = 1'b0;
      end
    end
    wait_sample();
    #(DRIVE_DELAY);
    sample_valid = 1'b0;
    stream_running = 1'b0;
    stream_done = 1'b1;
  endtask

  // Fill the stream with random samples
  task automatic random_samples(input int count);
    for (int i = 0; i < count; i++)
      samples[i] = 4'($urandom);
    sample_total = count;
  endtask
