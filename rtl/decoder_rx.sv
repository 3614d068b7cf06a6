// Decoder input

module decoder_rx (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     dec_in_data,
  input  logic            dec_in_first,
  input  logic            dec_in_last,
  input  logic            dec_in_valid,
  output logic            dec_in_ready,
  input  logic            cfg_valid,
  input  logic [1:0]      slot_held,
  input  logic [1:0][7:0] slot_sector,
  output logic            syn_wr_valid,
  output logic [6:0]      syn_wr_addr,
  output logic [63:0]     syn_wr_data,
  output logic            front_start,
  output logic            front_slot,
  output logic            front_ctx,
  output logic            front_abort,
  output logic            dec_bits_valid,
  output logic [7:0]      dec_bits,
  input  logic            dec_bits_ready,
  input  logic            corr_abort,
  input  logic            builder_done,
  input  logic            builder_ctx,
  output logic            search_start,
  output logic            search_ctx,
  output logic [11:0]     search_w,
  input  logic            search_done,
  output logic            rx_res_valid,
  output logic            rx_res_ctx,
  output logic [1:0]      rx_res_status,
  output logic [1:0][7:0] ctx_sector,
  input  logic            flip_sent,
  input  logic            flip_ctx,
  output logic            idle,
  output logic            front_active,
  output logic            search_active
);

  localparam int SYNDROME_BEATS = 252;
  localparam int DECISION_BEATS = 2304;
  localparam int BYTE_SLOTS = 5;

  localparam logic [1:0] STATUS_CORRECTED = 2'd0;
  localparam logic [1:0] STATUS_EXPIRED = 2'd2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SYNDROME,
    PHASE_DECISION,
    PHASE_TAIL
  } phase_t;

  typedef enum logic [2:0] {
    MODE_EXPIRED,
    MODE_WATCH,
    MODE_RUN,
    MODE_ZERO,
    MODE_MALFORMED
  } mode_t;

  typedef enum logic [2:0] {
    CTX_FREE,
    CTX_FRONT,
    CTX_BUILT,
    CTX_SEARCH,
    CTX_ANSWERED
  } context_t;

  logic ready;
  logic accept;

  assign dec_in_ready = ready & rst_n;
  assign accept = dec_in_valid & ready;

  // Register the beat beside the port
  logic        beat_valid;
  logic        beat_new;
  logic [15:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic        beat_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_new <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= accept | (beat_valid & ~beat_taken);
      beat_new <= accept;
      if (accept) begin
        beat_first <= dec_in_first;
        beat_last <= dec_in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= dec_in_data;
    end
  end

  // Follow the transfer framing, one beat behind the port
  phase_t      frame_phase;
  phase_t      frame_phase_next;
  logic [11:0] frame_count;
  logic [11:0] frame_count_next;
  logic        frame_syndrome_end;
  logic        frame_decision_end;

  assign frame_syndrome_end = frame_count == 12'(SYNDROME_BEATS - 1);
  assign frame_decision_end = frame_count == 12'(DECISION_BEATS - 1);

  always_comb begin
    frame_phase_next = frame_phase;
    if (beat_new) begin
      if (beat_last) begin
        frame_phase_next = PHASE_IDLE;
      end else if (beat_first) begin
        frame_phase_next = PHASE_SYNDROME;
      end else if ((frame_phase == PHASE_SYNDROME) & frame_syndrome_end) begin
        frame_phase_next = PHASE_DECISION;
      end else if ((frame_phase == PHASE_DECISION) & frame_decision_end) begin
        frame_phase_next = PHASE_TAIL;
      end else if (frame_phase == PHASE_IDLE) begin
        frame_phase_next = PHASE_TAIL;
      end
    end
  end

  always_comb begin
    frame_count_next = frame_count;
    if (beat_new & (beat_first | (frame_phase_next != frame_phase))) begin
      frame_count_next = '0;
    end else if (beat_new) begin
      frame_count_next = frame_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_phase <= PHASE_IDLE;
      frame_count <= '0;
    end else begin
      frame_phase <= frame_phase_next;
      frame_count <= frame_count_next;
    end
  end

  // Report and context state
  logic                  report_open;
  logic                  report_ctx;
  logic                  report_slot;
  mode_t                 report_mode;
  logic                  report_nonzero;
  logic                  next_ctx;
  logic                  front_run;
  context_t [1:0]        ctx_state;
  logic [1:0][11:0]      ctx_w;

  // Decide whether a header can be taken
  logic header_ok;

  assign header_ok = cfg_valid & ~front_run & (ctx_state[next_ctx] == CTX_FREE);

  // Classify the registered beat
  logic beat_header;
  logic cut;
  logic take_header;
  logic syndrome_beat;
  logic decision_beat;
  logic drop_beat;

  assign beat_header = beat_valid & beat_first;
  assign cut = beat_header & report_open;
  assign take_header = beat_header & ~report_open & header_ok;
  assign beat_taken = beat_valid & (~beat_header | take_header);
  assign syndrome_beat = beat_new & ~beat_first & (frame_phase == PHASE_SYNDROME) & report_open;
  assign decision_beat = beat_new & ~beat_first & (frame_phase == PHASE_DECISION) & report_open;
  assign drop_beat = beat_new & ~beat_first & ((frame_phase == PHASE_IDLE) | (frame_phase == PHASE_TAIL)) & report_open;

  // Look up the header sector in the slot table
  logic header_found;
  logic header_slot;

  assign header_found = (slot_held[0] & (slot_sector[0] == beat_data[7:0])) | (slot_held[1] & (slot_sector[1] == beat_data[7:0]));
  assign header_slot = ~(slot_held[0] & (slot_sector[0] == beat_data[7:0]));

  // Apply slot loss and correlator abort to the open report
  logic  corr_stop;
  mode_t mode_now;

  assign corr_stop = corr_abort & front_run;

  always_comb begin
    mode_now = report_mode;
    if ((report_mode == MODE_WATCH) & ~slot_held[report_slot]) begin
      mode_now = MODE_EXPIRED;
    end
    if ((report_mode == MODE_RUN) & corr_stop) begin
      mode_now = MODE_EXPIRED;
    end
  end

  // Find where the open report ends and how it is answered
  logic report_end;
  logic length_ok;
  logic long_report;
  logic start_front;
  logic zero_weight;
  logic malformed;

  assign report_end = cut | ((syndrome_beat | decision_beat | drop_beat) & beat_last);
  assign length_ok = decision_beat & beat_last & frame_decision_end;
  assign long_report = decision_beat & ~beat_last & frame_decision_end;
  assign start_front = syndrome_beat & ~beat_last & frame_syndrome_end & (mode_now == MODE_WATCH) & (report_nonzero | (|beat_data));
  assign zero_weight = syndrome_beat & ~beat_last & frame_syndrome_end & (mode_now == MODE_WATCH) & ~(report_nonzero | (|beat_data));
  assign malformed = (report_end & ~length_ok) | (mode_now == MODE_MALFORMED);

  logic       answer;
  logic       answer_ctx;
  logic [1:0] answer_status;
  logic       stop_front;

  always_comb begin
    answer = 1'b0;
    answer_ctx = report_ctx;
    answer_status = STATUS_EXPIRED;
    if (take_header & beat_last) begin
      answer = 1'b1;
      answer_ctx = next_ctx;
      answer_status = STATUS_MALFORMED;
    end else if (report_end) begin
      if (malformed) begin
        answer = 1'b1;
        answer_status = STATUS_MALFORMED;
      end else if (mode_now == MODE_EXPIRED) begin
        answer = 1'b1;
      end else if (mode_now == MODE_ZERO) begin
        answer = 1'b1;
        answer_status = STATUS_CORRECTED;
      end
    end else if (corr_stop & ~report_open) begin
      answer = 1'b1;
      answer_ctx = front_ctx;
    end
  end

  assign stop_front = corr_stop | ((mode_now == MODE_RUN) & ((report_end & malformed) | long_report));

  // Advance the open report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_open <= 1'b0;
      report_ctx <= 1'b0;
      report_slot <= 1'b0;
      report_mode <= MODE_EXPIRED;
      report_nonzero <= 1'b0;
      next_ctx <= 1'b0;
    end else if (take_header) begin
      report_open <= ~beat_last;
      report_ctx <= next_ctx;
      report_slot <= header_slot;
      report_mode <= header_found ? MODE_WATCH : MODE_EXPIRED;
      report_nonzero <= 1'b0;
      next_ctx <= ~next_ctx;
    end else begin
      if (report_end) begin
        report_open <= 1'b0;
      end
      if (long_report) begin
        report_mode <= MODE_MALFORMED;
      end else if (start_front) begin
        report_mode <= MODE_RUN;
      end else if (zero_weight) begin
        report_mode <= MODE_ZERO;
      end else begin
        report_mode <= mode_now;
      end
      if (syndrome_beat) begin
        report_nonzero <= report_nonzero | (|beat_data);
      end
    end
  end

  // Run the front end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_run <= 1'b0;
      front_start <= 1'b0;
      front_abort <= 1'b0;
      front_active <= 1'b0;
      front_slot <= 1'b0;
      front_ctx <= 1'b0;
    end else begin
      front_start <= start_front;
      front_abort <= stop_front;
      if (start_front) begin
        front_run <= 1'b1;
        front_slot <= report_slot;
        front_ctx <= report_ctx;
      end else if (stop_front | builder_done) begin
        front_run <= 1'b0;
      end
      front_active <= start_front | (front_run & ~builder_done) | stop_front;
    end
  end

  // Answer reports that need no search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_res_valid <= 1'b0;
      rx_res_ctx <= 1'b0;
      rx_res_status <= STATUS_CORRECTED;
    end else begin
      rx_res_valid <= answer;
      rx_res_ctx <= answer_ctx;
      rx_res_status <= answer_status;
    end
  end

  // Write the syndrome map, four beats to a word with the first beat lowest
  logic [47:0] syndrome_part;

  always_ff @(posedge clk) begin
    if (syndrome_beat) begin
      syndrome_part <= {beat_data, syndrome_part[47:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_wr_valid <= 1'b0;
    end else begin
      syn_wr_valid <= syndrome_beat & (frame_count[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    syn_wr_addr <= {report_ctx, frame_count[7:2]};
    syn_wr_data <= {beat_data, syndrome_part};
  end

  // Count the unsatisfied checks, one beat behind
  logic [4:0] beat_ones;
  logic [4:0] weight_add;
  logic       weight_add_valid;
  logic       weight_ctx;

  always_comb begin
    beat_ones = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      beat_ones = beat_ones + 5'(beat_data[bit_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_add_valid <= 1'b0;
    end else begin
      weight_add_valid <= syndrome_beat;
    end
  end

  always_ff @(posedge clk) begin
    weight_add <= beat_ones;
    weight_ctx <= report_ctx;
  end

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      if (take_header & (next_ctx == 1'(ctx))) begin
        ctx_w[ctx] <= '0;
      end else if (weight_add_valid & (weight_ctx == 1'(ctx))) begin
        ctx_w[ctx] <= ctx_w[ctx] + 12'(weight_add);
      end
    end
  end

  // Keep the sector of each context
  always_ff @(posedge clk) begin
    if (take_header) begin
      ctx_sector[next_ctx] <= beat_data[7:0];
    end
  end

  // Buffer decision bytes for the correlator, low byte first
  logic [BYTE_SLOTS-1:0][7:0] byte_slot;
  logic [BYTE_SLOTS:0][7:0]   byte_above;
  logic [2:0]                 byte_count;
  logic [2:0]                 byte_kept;
  logic [2:0]                 byte_count_next;
  logic                       byte_push;
  logic                       byte_pop;

  assign byte_push = decision_beat & (report_mode == MODE_RUN);
  assign byte_pop = dec_bits_valid & dec_bits_ready;
  assign byte_kept = byte_count - 3'(byte_pop);
  assign byte_count_next = stop_front ? '0 : byte_kept + (byte_push ? 3'd2 : 3'd0);
  assign byte_above = {byte_slot[BYTE_SLOTS-1], byte_slot};
  assign dec_bits = byte_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_count <= '0;
      dec_bits_valid <= 1'b0;
    end else begin
      byte_count <= byte_count_next;
      dec_bits_valid <= byte_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BYTE_SLOTS; slot++) begin
      if (byte_push & (3'(slot) == byte_kept)) begin
        byte_slot[slot] <= beat_data[7:0];
      end else if (byte_push & (3'(slot) == byte_kept + 3'd1)) begin
        byte_slot[slot] <= beat_data[15:8];
      end else if (byte_pop) begin
        byte_slot[slot] <= byte_above[slot + 1];
      end
    end
  end

  // Move the contexts through front end, search and answer
  logic           search_busy;
  logic           search_ready;
  logic           search_pick;
  context_t [1:0] ctx_next;

  assign search_busy = (ctx_state[0] == CTX_SEARCH) | (ctx_state[1] == CTX_SEARCH);
  assign search_ready = ~search_busy & ((ctx_state[0] == CTX_BUILT) | (ctx_state[1] == CTX_BUILT));
  assign search_pick = ctx_state[1] == CTX_BUILT;

  always_comb begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      ctx_next[ctx] = ctx_state[ctx];
      if (flip_sent & (flip_ctx == 1'(ctx))) begin
        ctx_next[ctx] = CTX_FREE;
      end
      if (take_header & (next_ctx == 1'(ctx))) begin
        ctx_next[ctx] = CTX_FRONT;
      end
      if (builder_done & (builder_ctx == 1'(ctx))) begin
        ctx_next[ctx] = CTX_BUILT;
      end
      if (search_ready & (search_pick == 1'(ctx))) begin
        ctx_next[ctx] = CTX_SEARCH;
      end
      if (search_done & (ctx_state[ctx] == CTX_SEARCH)) begin
        ctx_next[ctx] = CTX_ANSWERED;
      end
      if (answer & (answer_ctx == 1'(ctx))) begin
        ctx_next[ctx] = CTX_ANSWERED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_state <= {CTX_FREE, CTX_FREE};
      search_start <= 1'b0;
      search_ctx <= 1'b0;
      search_active <= 1'b0;
      idle <= 1'b1;
    end else begin
      ctx_state <= ctx_next;
      search_start <= search_ready;
      if (search_ready) begin
        search_ctx <= search_pick;
      end
      search_active <= (ctx_next[0] == CTX_SEARCH) | (ctx_next[1] == CTX_SEARCH);
      idle <= ((ctx_next[0] == CTX_FREE) | (ctx_next[0] == CTX_ANSWERED)) & ((ctx_next[1] == CTX_FREE) | (ctx_next[1] == CTX_ANSWERED));
    end
  end

  always_ff @(posedge clk) begin
    if (search_ready) begin
      search_w <= ctx_w[search_pick];
    end
  end

  // Predict whether the next beat can be taken, because ready leaves a flop.
  // The port's valid, first and last only select among values from registers, so that
  // the input paths to ready stay short.
  logic beat_stays;
  logic header_free;
  logic room_ok;
  logic decision_paced;
  logic tail_open;
  logic ready_quiet;
  logic ready_first;
  logic ready_other;
  logic ready_after;

  assign beat_stays = beat_valid & ~beat_taken;
  assign header_free = header_ok & ~beat_header;
  assign room_ok = (byte_count + (byte_push ? 3'd2 : 3'd0)) <= 3'(BYTE_SLOTS - 2);

  // Pace the decisions of a report that feeds the correlator or is answered corrected.
  // Expired, aborted and malformed reports go one a cycle.
  assign decision_paced = (syndrome_beat & ~beat_last & frame_syndrome_end & (mode_now == MODE_WATCH))
                        | (mode_now == MODE_ZERO)
                        | (mode_now == MODE_RUN);

  // Take the tail of an open report one a cycle. A header in it cuts the report, so it
  // needs no header check. Without an open report the tail is idle for a header.
  assign tail_open = (frame_phase_next == PHASE_TAIL) & report_open;

  always_comb begin
    case (frame_phase_next)
      PHASE_SYNDROME: ready_quiet = 1'b1;
      PHASE_DECISION: ready_quiet = room_ok | ~decision_paced;
      default: ready_quiet = tail_open | header_free;
    endcase
  end

  // Take the first syndrome beat at once after a header that cuts no report
  assign ready_first = ((frame_phase_next == PHASE_IDLE) | (frame_phase_next == PHASE_TAIL)) & ~tail_open;

  // The byte buffer is empty when a report reaches its decisions, so that beat needs no room check
  always_comb begin
    case (frame_phase_next)
      PHASE_SYNDROME: ready_other = 1'b1;
      PHASE_DECISION: ready_other = ~decision_paced;
      default: ready_other = tail_open | header_free;
    endcase
  end

  // A port beat that is the last decision beat ends the pacing, because without
  // dec_in_last the beats after it belong to the tail of a malformed report.
  logic decision_ending;

  assign decision_ending = (frame_phase_next == PHASE_DECISION) & (frame_count_next == 12'(DECISION_BEATS - 1));

  always_comb begin
    if (dec_in_last) begin
      ready_after = header_free & ~dec_in_first;
    end else if (dec_in_first) begin
      ready_after = ready_first;
    end else if (decision_ending) begin
      ready_after = report_open | header_free;
    end else begin
      ready_after = ready_other;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~beat_stays & (accept ? ready_after : ready_quiet);
    end
  end

  // Check the invariants of the port and the contexts
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept & beat_stays)) else $error("beat register overrun");
      assert (!(builder_done & (builder_ctx != front_ctx))) else $error("builder context mismatch");
      assert (!(builder_done & report_open)) else $error("builder done before the last beat");
      assert (!(take_header & (ctx_state[next_ctx] != CTX_FREE))) else $error("header taken into a busy context");
      assert (!(search_done & ~search_busy)) else $error("search done without a search");
      assert (!(flip_sent & (ctx_state[flip_ctx] != CTX_ANSWERED))) else $error("flip list of an unanswered context");
    end
  end

endmodule
