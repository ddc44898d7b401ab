// Result stream
module result_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Time-base packets
  input  logic        sched_pkt_req,
  input  logic [2:0]  sched_pkt_len,
  input  logic [31:0] sched_pkt_word0,
  input  logic [31:0] sched_pkt_word1,
  input  logic [31:0] sched_pkt_word2,
  input  logic [31:0] sched_pkt_word3,
  output logic        sched_pkt_ack,

  // Detection packets
  input  logic        det_pkt_req,
  input  logic [2:0]  det_pkt_len,
  input  logic [31:0] det_pkt_word0,
  input  logic [31:0] det_pkt_word1,
  input  logic [31:0] det_pkt_word2,
  input  logic [31:0] det_pkt_word3,
  output logic        det_pkt_ack,

  // Filter packets
  input  logic        filt_pkt_req,
  input  logic [2:0]  filt_pkt_len,
  input  logic [31:0] filt_pkt_word0,
  input  logic [31:0] filt_pkt_word1,
  input  logic [31:0] filt_pkt_word2,
  input  logic [31:0] filt_pkt_word3,
  output logic        filt_pkt_ack,

  // Stream port
  output logic        result_valid,
  output logic [31:0] result_data,
  output logic        result_last,
  input  logic        result_ready,

  // Status
  output logic [15:0] drop_count
);

  // The FIFO holds at most 16 words, the one in the port register included.
  // A packet is written one word a cycle straight from its source, which
  // holds the words until the acknowledge, and the acknowledge follows a
  // cycle after the last word (or at once for a drop), so the arbiter rests
  // in that cycle while the source lowers its request.

  localparam logic [4:0] CAPACITY = 5'd16;

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    ACK
  } state_t;

  state_t      state;
  logic [1:0]  source;
  logic [1:0]  word_index;
  logic [1:0]  last_index;
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  stored;
  logic [4:0]  held;

  // Pick the offered packet
  logic       offer;
  logic [1:0] offer_source;
  logic [2:0] offer_len;
  logic       offer_fits;

  always_comb begin
    offer        = 1'b1;
    offer_source = 2'd0;
    offer_len    = sched_pkt_len;
    if (sched_pkt_req) begin
      offer_source = 2'd0;
      offer_len    = sched_pkt_len;
    end else if (det_pkt_req) begin
      offer_source = 2'd1;
      offer_len    = det_pkt_len;
    end else if (filt_pkt_req) begin
      offer_source = 2'd2;
      offer_len    = filt_pkt_len;
    end else begin
      offer = 1'b0;
    end
  end

  assign held       = stored + 5'(result_valid);
  assign offer_fits = (held + 5'(offer_len)) <= CAPACITY;

  // Word being written
  logic [1:0]  write_source;
  logic [1:0]  write_index;
  logic [31:0] write_word;
  logic        write_last;
  logic        writing;

  assign writing      = (state == WRITE) || (state == IDLE && offer && offer_fits);
  assign write_source = (state == IDLE) ? offer_source : source;
  assign write_index  = (state == IDLE) ? 2'd0 : word_index;
  assign write_last   = (state == IDLE) ? (offer_len == 3'd1) : (word_index == last_index);

  always_comb begin
    case ({write_source, write_index})
      4'b00_00: write_word = sched_pkt_word0;
      4'b00_01: write_word = sched_pkt_word1;
      4'b00_10: write_word = sched_pkt_word2;
      4'b00_11: write_word = sched_pkt_word3;
      4'b01_00: write_word = det_pkt_word0;
      4'b01_01: write_word = det_pkt_word1;
      4'b01_10: write_word = det_pkt_word2;
      4'b01_11: write_word = det_pkt_word3;
      4'b10_00: write_word = filt_pkt_word0;
      4'b10_01: write_word = filt_pkt_word1;
      4'b10_10: write_word = filt_pkt_word2;
      default:  write_word = filt_pkt_word3;
    endcase
  end

  // Take or drop packets
  logic finish;
  logic drop;

  assign finish = writing && write_last;
  assign drop   = (state == IDLE) && offer && !offer_fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      source        <= '0;
      word_index    <= '0;
      last_index    <= '0;
      sched_pkt_ack <= 1'b0;
      det_pkt_ack   <= 1'b0;
      filt_pkt_ack  <= 1'b0;
      drop_count    <= '0;
    end else begin
      sched_pkt_ack <= (finish || drop) && write_source == 2'd0;
      det_pkt_ack   <= (finish || drop) && write_source == 2'd1;
      filt_pkt_ack  <= (finish || drop) && write_source == 2'd2;
      if (drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      case (state)
        IDLE: begin
          if (offer) begin
            source     <= offer_source;
            word_index <= 2'd1;
            last_index <= 2'(offer_len - 3'd1);
            state      <= (finish || drop) ? ACK : WRITE;
          end
        end
        WRITE: begin
          word_index <= word_index + 2'd1;
          if (finish) begin
            state <= ACK;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Word store
  logic [31:0] entry_data [16];
  logic        entry_last [16];

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] data_value;
    logic        last_value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (writing && write_ptr == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_value <= write_word;
      last_value <= write_last;
    end

    assign entry_data[e] = data_value;
    assign entry_last[e] = last_value;
  end

  // Port register
  // result_ready reaches only the select of the port register's hold mux and
  // of the pointer and count updates, two gates from its flops. The port
  // register is held by a mux rather than a clock gate because the gate's
  // enable setup would not leave room after the stream's 6.3 ns input budget.
  logic port_load;
  logic taken;
  logic nonempty;
  logic [3:0] read_ptr_next;
  logic [4:0] stored_if_load;
  logic [4:0] stored_if_hold;

  assign nonempty       = (stored != 5'd0);
  assign taken          = result_valid && result_ready;
  assign port_load      = nonempty && (!result_valid || result_ready);
  assign read_ptr_next  = read_ptr + 4'd1;
  assign stored_if_load = stored + 5'(writing) - 5'd1;
  assign stored_if_hold = stored + 5'(writing);

  always_ff @(posedge clk) begin
    if (port_load) begin
      result_data <= entry_data[read_ptr];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
      write_ptr    <= '0;
      read_ptr     <= '0;
      stored       <= '0;
    end else begin
      if (port_load) begin
        result_valid <= 1'b1;
        result_last  <= entry_last[read_ptr];
        read_ptr     <= read_ptr_next;
      end else if (taken) begin
        result_valid <= 1'b0;
      end
      if (writing) begin
        write_ptr <= write_ptr + 4'd1;
      end
      stored <= port_load ? stored_if_load : stored_if_hold;
    end
  end

endmodule
