// Replica generator

module replica_generator #(
  parameter int LANES = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Pass parameters
  input  logic                  pass_load,
  input  logic [31:0]           pass_phase,
  input  logic [31:0]           pass_rate,
  input  logic [31:0]           pass_freq,
  input  logic [31:0]           pass_cphase,
  input  logic [3:0]            pass_slot,
  input  logic                  pass_buffer,
  input  logic                  pass_go,
  output logic                  pass_ready,

  // Code store read ports
  output logic [1:0]            code_rd_en,
  output logic [9:0]            code_rd_addr,
  input  logic [7:0]            code_rd_data0,
  input  logic [7:0]            code_rd_data1,

  // Sample buffer read ports
  output logic [1:0]            smp_rd_en,
  output logic [8:0]            smp_rd_addr,
  input  logic [31:0]           smp_rd_data0,
  input  logic [31:0]           smp_rd_data1,

  // Correlator array
  output logic                  corr_valid,
  output logic                  corr_first,
  output logic [3:0][4:0]       corr_wi,
  output logic [3:0][4:0]       corr_wq,
  output logic [LANES-1:0][3:0] corr_code,
  output logic                  dump_start
);

  localparam int HALF   = LANES / 2;
  localparam int CHIPS  = (LANES + 4) / 2;
  localparam int GROUP  = 8;
  localparam int GROUPS = (LANES + GROUP - 1) / GROUP;

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    READY,
    RUN
  } state_t;

  state_t state;

  logic                   accept_load;
  logic                   param_clk;
  logic                   nco_clk;
  logic                   window_clk;
  logic                   byte_clk;
  logic [31:0]            rate;
  logic [31:0]            freq;
  logic [3:0]             slot;
  logic [10:0]            start_half;
  logic [10:0]            phase_half;
  logic [10:0]            load_half;
  logic [4:0]             fill_count;
  logic [4:0]             fill_left;
  logic [10:0]            run_cycle;
  logic                   sample_stage;
  logic                   run_step;
  logic                   buffer;

  // Accept a pass
  assign accept_load = pass_load & ((state == IDLE) | (state == READY));

  // Reduce the start phase modulo 2046 half-chips
  assign phase_half = pass_phase[31:21];
  assign load_half  = (phase_half[10:1] == 10'h3ff) ? {10'd0, phase_half[0]} : phase_half;

  // Pass registers
  clock_gate u_param_gate (
    .clk         (clk),
    .enable      (accept_load),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    rate       <= pass_rate;
    freq       <= pass_freq;
    slot       <= pass_slot;
    start_half <= load_half;
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      pass_ready <= 1'b0;
      fill_count <= '0;
      run_cycle  <= '0;
      buffer     <= 1'b0;
      dump_start <= 1'b0;
    end else begin
      dump_start <= 1'b0;
      if (accept_load) begin
        state      <= FILL;
        pass_ready <= 1'b0;
        fill_count <= '0;
      end else begin
        case (state)
          FILL: begin
            if (fill_count != 5'd31) begin
              fill_count <= fill_count + 5'd1;
            end
            if (fill_count >= 5'd7 && fill_left == '0) begin
              state      <= READY;
              pass_ready <= 1'b1;
            end
          end
          READY: begin
            if (pass_go) begin
              state      <= RUN;
              pass_ready <= 1'b0;
              run_cycle  <= '0;
              buffer     <= pass_buffer;
            end
          end
          RUN: begin
            run_cycle <= run_cycle + 11'd1;
            if (run_cycle == 11'd1026) begin
              state      <= IDLE;
              dump_start <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Pass timing
  // Relative to pass_go in cycle G, run_cycle n is cycle G+1+n. Word w of
  // the block is addressed at run_cycle 2w, the NCOs step at 1 to 1024,
  // and the wipe-off and code window see cycle t at run_cycle t+2.
  assign run_step     = (state == RUN) && run_cycle >= 11'd1 && run_cycle <= 11'd1024;
  assign sample_stage = (state == RUN) && run_cycle >= 11'd2 && run_cycle <= 11'd1025;

  // Sample fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_rd_en   <= '0;
      smp_rd_addr <= '0;
    end else begin
      smp_rd_en <= '0;
      if (state == READY && pass_go) begin
        smp_rd_en[pass_buffer] <= 1'b1;
        smp_rd_addr            <= '0;
      end else if (state == RUN && run_cycle[0] && run_cycle <= 11'd1021) begin
        smp_rd_en[buffer] <= 1'b1;
        smp_rd_addr       <= run_cycle[9:1] + 9'd1;
      end
    end
  end

  // NCO steps
  // Three steps of one increment during the fill give the four sample
  // phases of the first cycle; the run then adds four increments a cycle.
  logic [3:0]  step;
  logic [3:0]  step_late;
  logic [34:0] code_increment;
  logic [18:0] code_increment_late;
  logic [31:0] carrier_increment;
  logic [15:0] carrier_increment_late;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      step[k] = run_step || (state == FILL && !accept_load && fill_count < 5'(k));
    end
  end

  assign code_increment    = run_step ? {1'b0, rate, 2'b00} : {3'b000, rate};
  assign carrier_increment = run_step ? {freq[29:0], 2'b00} : freq;

  clock_gate u_nco_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | pass_load),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  always_ff @(posedge nco_clk) begin
    if (accept_load) begin
      step_late <= '0;
    end else begin
      step_late <= step;
    end
    code_increment_late    <= code_increment[34:16];
    carrier_increment_late <= carrier_increment[31:16];
  end

  logic [3:0][18:0] code_high;
  logic [3:0][15:0] carrier_high;

  for (genvar k = 0; k < 4; k++) begin : g_nco
    phase_accumulator #(
      .WIDTH (35),
      .LOW   (16)
    ) u_code (
      .clk            (nco_clk),
      .load           (accept_load),
      .load_value     ({load_half[2:0], pass_phase[20:0], 11'd0}),
      .step           (step[k]),
      .increment_low  (code_increment[15:0]),
      .step_late      (step_late[k]),
      .increment_late (code_increment_late),
      .high           (code_high[k])
    );

    phase_accumulator #(
      .WIDTH (32),
      .LOW   (16)
    ) u_carrier (
      .clk            (nco_clk),
      .load           (accept_load),
      .load_value     (pass_cphase),
      .step           (step[k]),
      .increment_low  (carrier_increment[15:0]),
      .step_late      (step_late[k]),
      .increment_late (carrier_increment_late),
      .high           (carrier_high[k])
    );
  end

  // Half-chip offsets of the cycle
  // Only the low three bits of the half-chip count are kept: the offsets
  // within a cycle are 0 to 3 and the advance between cycles 0 to 4.
  logic [2:0]       count_prev;
  logic [3:0][2:0]  offset;
  logic [2:0]       advance;
  logic             parity;
  logic             parity_prev;
  logic [1:0]       chip_shift;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset[k] = code_high[k][18:16] - code_high[0][18:16];
    end
  end

  assign parity      = code_high[0][16] ^ 1'(HALF % 2);
  assign parity_prev = count_prev[0] ^ 1'(HALF % 2);
  assign advance     = code_high[0][18:16] - count_prev;
  assign chip_shift  = 2'((advance + 3'(parity_prev)) >> 1);

  always_ff @(posedge nco_clk) begin
    if (state == FILL && fill_count == 5'd0) begin
      count_prev <= start_half[2:0];
    end else if (sample_stage) begin
      count_prev <= code_high[0][18:16];
    end
  end

  // Window start on the code
  // The window's first half-chip is the prompt's less HALF, modulo 2046.
  logic [11:0] start_less;
  // Bit 0 is the parity, which the half-chip count gives during the pass
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] window_start;
  /* verilator lint_on UNUSEDSIGNAL */

  assign start_less   = {1'b0, start_half} - 12'(HALF);
  assign window_start = start_less[11] ? 11'(start_less + 12'd2046) : start_less[10:0];

  // Code byte feeder
  // Three byte registers hold the chips ahead of the window. Byte 127 of a
  // slot has seven chips, so the code wraps from chip 1022 to chip 0.
  logic [2:0][7:0] code_byte;
  logic [1:0]      byte_count;
  logic [6:0]      byte_index;
  logic [6:0]      fetch_index;
  logic [2:0]      chip_offset;
  logic [1:0]      take;
  logic [3:0]      offset_sum;
  logic [3:0]      byte_end;
  logic            retire;
  logic            fetch;
  logic            fetch_wait;
  logic            fetch_data;
  logic            arrive;
  logic [7:0]      arrive_data;
  logic [15:0]     chip_run;
  logic [1:0]      new_chip;
  logic [1:0]      arrive_slot;
  logic            fill_shift;

  assign fill_shift = (state == FILL) && !accept_load && fill_count >= 5'd7 && fill_left != '0;

  always_comb begin
    if (fill_shift) begin
      take = (fill_left == 5'd1) ? 2'd1 : 2'd2;
    end else if (sample_stage) begin
      take = chip_shift;
    end else begin
      take = 2'd0;
    end
  end

  assign byte_end   = (byte_index == 7'd127) ? 4'd7 : 4'd8;
  assign offset_sum = {1'b0, chip_offset} + {2'b00, take};
  assign retire     = offset_sum >= byte_end;

  assign chip_run = (byte_index == 7'd127) ? {1'b0, code_byte[1], code_byte[0][6:0]}
                                           : {code_byte[1], code_byte[0]};
  assign new_chip[0] = chip_run[{1'b0, chip_offset}];
  assign new_chip[1] = chip_run[{1'b0, chip_offset} + 4'd1];

  assign fetch = (state == FILL && !accept_load && fill_count >= 5'd1 && fill_count <= 5'd3)
               | (retire & (fill_shift | sample_stage));
  assign arrive      = fetch_data;
  assign arrive_data = slot[3] ? code_rd_data1 : code_rd_data0;
  assign arrive_slot = byte_count - 2'(retire);

  logic fetch_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_rd_en <= '0;
      fetch_sent <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_data <= 1'b0;
    end else begin
      code_rd_en <= '0;
      if (fetch) begin
        code_rd_en[slot[3]] <= 1'b1;
      end
      fetch_sent <= fetch;
      fetch_wait <= fetch_sent;
      fetch_data <= fetch_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      code_rd_addr <= {slot[2:0], fetch_index};
    end
  end

  always_ff @(posedge nco_clk) begin
    if (state == FILL && fill_count == 5'd0) begin
      fetch_index <= window_start[10:4];
      byte_index  <= window_start[10:4];
      chip_offset <= window_start[3:1];
      byte_count  <= '0;
    end else begin
      if (fetch) begin
        fetch_index <= fetch_index + 7'd1;
      end
      if (retire) begin
        byte_index  <= byte_index + 7'd1;
        chip_offset <= 3'(offset_sum - byte_end);
      end else begin
        chip_offset <= offset_sum[2:0];
      end
      byte_count <= byte_count - 2'(retire) + 2'(arrive);
    end
  end

  clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (retire | arrive),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (arrive && arrive_slot == 2'(i)) begin
        code_byte[i] <= arrive_data;
      end else if (retire && i < 2) begin
        code_byte[i] <= code_byte[i + 1];
      end
    end
  end

  // Chip window
  // Chip m of the window is chip (start + m) of the code, modulo 1023.
  logic [CHIPS-1:0] chips;

  always_ff @(posedge nco_clk) begin
    if (accept_load) begin
      fill_left <= 5'(CHIPS);
    end else if (fill_shift) begin
      fill_left <= fill_left - 5'(take);
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (take != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (take == 2'd1) begin
      chips <= {new_chip[0], chips[CHIPS-1:1]};
    end else begin
      chips <= {new_chip[1], new_chip[0], chips[CHIPS-1:2]};
    end
  end

  // Window offsets by lane group
  // Each group of eight lanes has its own copy of the four select words.
  logic [GROUPS-1:0][3:0][2:0] lane_select;

  always_ff @(posedge clk) begin
    if (sample_stage) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < 4; k++) begin
          lane_select[g][k] <= offset[k] + 3'(parity);
        end
      end
    end
  end

  // Replica signs
  // Half-chip i of the window is chip i/2, and lane l at sample k takes
  // half-chip l plus the sample's select. These leave one cycle after the
  // wiped-off samples, which the array's group registers delay to match.
  // Selects run to 4 only; the entries past the window keep the select
  // logic defined for the three-bit values that never occur.
  logic [LANES+6:0] half_chips;

  always_comb begin
    half_chips = '0;
    for (int i = 0; i < 2 * CHIPS; i++) begin
      half_chips[i] = chips[i / 2];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        corr_code[l][k] <= half_chips[l + int'(lane_select[l / GROUP][k])];
      end
    end
  end

  // Sample half of the cycle
  logic [15:0] upper_half;
  logic [31:0] sample_word;
  logic [15:0] samples;

  assign sample_word = buffer ? smp_rd_data1 : smp_rd_data0;
  assign samples     = run_cycle[0] ? upper_half : sample_word[15:0];

  always_ff @(posedge clk) begin
    if (sample_stage && !run_cycle[0]) begin
      upper_half <= sample_word[31:16];
    end
  end

  // Carrier wipe-off
  function automatic logic signed [4:0] level(input logic [1:0] sample);
    case (sample)
      2'b00:   level = 5'sd1;
      2'b01:   level = 5'sd3;
      2'b10:   level = -5'sd1;
      default: level = -5'sd3;
    endcase
  endfunction

  function automatic logic signed [4:0] cosine(input logic [2:0] octant);
    case (octant)
      3'd0, 3'd7: cosine = 5'sd2;
      3'd1, 3'd6: cosine = 5'sd1;
      3'd2, 3'd5: cosine = -5'sd1;
      default:    cosine = -5'sd2;
    endcase
  endfunction

  function automatic logic signed [4:0] sine(input logic [2:0] octant);
    case (octant)
      3'd1, 3'd2: sine = 5'sd2;
      3'd0, 3'd3: sine = 5'sd1;
      3'd4, 3'd7: sine = -5'sd1;
      default:    sine = -5'sd2;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      corr_wi[k] <= 5'(level(samples[4*k +: 2]) * cosine(carrier_high[k][15:13])
                     + level(samples[4*k + 2 +: 2]) * sine(carrier_high[k][15:13]));
      corr_wq[k] <= 5'(level(samples[4*k + 2 +: 2]) * cosine(carrier_high[k][15:13])
                     - level(samples[4*k +: 2]) * sine(carrier_high[k][15:13]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_first <= 1'b0;
    end else begin
      corr_valid <= sample_stage;
      corr_first <= sample_stage && run_cycle == 11'd2;
    end
  end

endmodule
