// Tester lane
module tester_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         phase,
  input  logic               search_ctx,
  input  logic [11:0]        search_w,
  input  logic               stop,
  input  logic               job_valid,
  output logic               job_ready,
  input  logic [1:0]         job_kind,
  input  logic [9:0]         job_i,
  input  logic [9:0]         job_j,
  input  logic [9:0]         job_first,
  input  logic [9:0]         job_last,
  input  logic               wr_pre_valid,
  input  logic [2:0]         wr_pre_bank,
  output logic               req_valid,
  output logic [7:0]         req_row,
  // The event type and the zero field of the record are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]       ret_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               res_valid,
  output logic               res_ok,
  output logic [12:0]        res_weight,
  output logic signed [13:0] res_metric,
  output logic [31:0]        res_key,
  output logic [1:0]         res_count,
  output logic [2:0][15:0]   res_pos,
  output logic [2:0][2:0]    res_mask,
  output logic               lane_empty
);

  localparam logic [1:0] LOAD_A = 2'd0;
  localparam logic [1:0] LOAD_B = 2'd1;
  localparam logic [1:0] STREAM = 2'd2;

  // Pass codes: loads, or a test tagged with its job kind
  localparam logic [2:0] PASS_A = 3'b001;
  localparam logic [2:0] PASS_B = 3'b010;
  localparam logic [2:0] TEST_SINGLE = 3'b100;
  localparam logic [2:0] TEST_TRIPLE = 3'b110;

  function automatic logic uses_prefix_a(input logic [2:0] code);
    uses_prefix_a = code == PASS_B || code[2] && code[1:0] != 2'd0;
  endfunction

  function automatic logic [7:0] banks_up_to(input logic [2:0] bank);
    banks_up_to = 8'hFF >> (3'd7 - bank);
  endfunction

  function automatic logic [4:0] count_ones(input logic [23:0] bits);
    count_ones = 5'd0;
    for (int n = 0; n < 24; n++) begin
      count_ones = count_ones + 5'(bits[n]);
    end
  endfunction

  function automatic logic close_start(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] gap;
    gap = {1'b0, a} - {1'b0, b} + 17'd2;
    close_start = gap <= 17'd4;
  endfunction

  // Job state
  logic       busy;
  logic       busy_next;
  logic [1:0] step;
  logic [1:0] kind;
  logic [9:0] prefix_i;
  logic [9:0] prefix_j;
  logic [6:0] last_row;
  logic [2:0] last_bank;
  logic [7:0] feed_row;
  logic       feed_valid;
  logic [7:0] feed_pending;

  // Row window
  logic [6:0] first_row;
  logic [7:0] first_pending;
  logic [6:0] second_row;
  logic [7:0] second_pending;
  logic [7:0] first_left;
  logic [7:0] second_left;

  // Queued job
  logic       queued;
  logic [1:0] queued_kind;
  logic [9:0] queued_i;
  logic [9:0] queued_j;
  logic [9:0] queued_first;
  logic [9:0] queued_last;

  // Job on offer, from the queue or straight from the scheduler
  logic       offer_valid;
  logic [1:0] offer_kind;
  logic [9:0] offer_i;
  logic [9:0] offer_j;
  logic [9:0] offer_first;
  logic [9:0] offer_last;
  logic [6:0] offer_row;
  logic [7:0] offer_pending;
  logic [7:0] offer_second_pending;

  // Job hand-over
  logic job_end;
  logic start_job;
  logic queued_next;
  logic nearly_done;

  // Issue decision
  logic [2:0] target;
  logic [7:0] target_bit;
  logic       blocked;
  logic       from_first;
  logic       from_second;
  logic       wanted;
  logic       issue;
  logic [2:0] issue_code;
  logic [6:0] issue_row;
  logic [9:0] issue_index;

  // Request tracking, edges 0 to 4
  logic [4:0]       track_valid;
  logic [4:0][2:0]  track_code;
  logic [4:0][9:0]  track_index;
  logic [4:0]       track_context;

  // Lane record register, edge 5
  logic        record_valid;
  logic [2:0]  record_code;
  logic [15:0] record_pos;
  logic [2:0]  record_mask;
  logic [11:0] record_metric;
  logic [4:0]  record_delta;
  logic [51:0] record_runs;
  logic [11:0] record_syndrome;
  logic        record_single;
  logic [9:0]  record_index;

  // Prefix records
  logic [15:0] prefix_a_pos;
  logic [2:0]  prefix_a_mask;
  logic [51:0] prefix_a_runs;
  logic [11:0] prefix_a_sign;
  logic [9:0]  prefix_a_index;
  logic [15:0] prefix_b_pos;
  logic [2:0]  prefix_b_mask;
  logic [51:0] prefix_b_runs;
  logic [11:0] prefix_b_syndrome;
  logic [9:0]  prefix_b_index;
  logic [12:0] base_weight;
  logic [13:0] base_metric;
  logic        base_ok;

  // Overlap stage
  logic [11:0] hits_a;
  logic [11:0] hits_b;
  logic        touch_valid;
  logic [2:0]  touch_code;
  logic [11:0] touch_a;
  logic [11:0] touch_b;
  logic [15:0] touch_pos;
  logic [2:0]  touch_mask;
  logic [11:0] touch_metric;
  logic [4:0]  touch_delta;
  logic [9:0]  touch_index;
  logic        touch_bad;

  // Sum stage
  logic [23:0] shared;
  logic [23:0] sign;
  logic        near_a;
  logic        near_b;
  logic        use_base;
  logic [12:0] weight_sum;
  logic [13:0] metric_sum;
  logic        ok_sum;

  // Find the bank of the next request register
  assign target = phase + 3'(LANE + 1);
  assign target_bit = 8'b1 << target;
  assign blocked = wr_pre_valid && wr_pre_bank == target;

  // Look for the target bank in both rows, the older first
  assign from_first = (first_pending & target_bit) != 8'd0;
  assign from_second = (second_pending & target_bit) != 8'd0;

  // Choose what the request would read
  always_comb begin
    case (step)
      LOAD_A: begin
        wanted = prefix_i[2:0] == target;
        issue_code = PASS_A;
        issue_row = prefix_i[9:3];
      end
      LOAD_B: begin
        wanted = prefix_j[2:0] == target;
        issue_code = PASS_B;
        issue_row = prefix_j[9:3];
      end
      default: begin
        wanted = from_first || from_second;
        issue_code = {1'b1, kind};
        issue_row = from_first ? first_row : second_row;
      end
    endcase
  end

  assign issue_index = {issue_row, target};
  assign issue = busy && !stop && !blocked && wanted;

  // Clear the issued bank in its row
  assign first_left = first_pending & ~(issue && step == STREAM && from_first ? target_bit : 8'd0);
  assign second_left = second_pending & ~(issue && step == STREAM && !from_first ? target_bit : 8'd0);

  // Find the mask of the next row to enter the window
  assign feed_valid = feed_row <= {1'b0, last_row};
  assign feed_pending = feed_row == {1'b0, last_row} ? banks_up_to(last_bank) : 8'hFF;

  // Offer the queued job first
  assign offer_valid = queued || job_valid;
  assign offer_kind = queued ? queued_kind : job_kind;
  assign offer_i = queued ? queued_i : job_i;
  assign offer_j = queued ? queued_j : job_j;
  assign offer_first = queued ? queued_first : job_first;
  assign offer_last = queued ? queued_last : job_last;
  assign offer_row = offer_first[9:3];
  assign offer_pending = (8'hFF << offer_first[2:0]) & (offer_row == offer_last[9:3] ? banks_up_to(offer_last[2:0]) : 8'hFF);
  assign offer_second_pending = offer_row == offer_last[9:3] ? 8'd0 : offer_row + 7'd1 == offer_last[9:3] ? banks_up_to(offer_last[2:0]) : 8'hFF;

  // Start the offered job once this one has issued its last test
  assign job_end = step == STREAM && first_left == 8'd0 && second_left == 8'd0 && !feed_valid;
  assign start_job = offer_valid && (!busy || job_end);

  always_comb begin
    if (stop) begin
      busy_next = 1'b0;
    end else if (start_job) begin
      busy_next = 1'b1;
    end else begin
      busy_next = busy && !job_end;
    end
  end

  assign queued_next = !stop && !start_job && offer_valid;

  // Ask for the next job with three tests left. The request shows a cycle later and the
  // job arrives a cycle after that, in time to start straight after the last test.
  assign nearly_done = step == STREAM && !feed_valid && count_ones(24'({second_pending, first_pending})) <= 5'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= !queued_next && (!busy_next || (!start_job && nearly_done));
    end
  end

  // Queue a job that arrives early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
    end else begin
      queued <= queued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!queued) begin
      queued_kind <= job_kind;
      queued_i <= job_i;
      queued_j <= job_j;
      queued_first <= job_first;
      queued_last <= job_last;
    end
  end

  // Take a job and step through its loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= STREAM;
    end else begin
      busy <= busy_next;
      if (start_job) begin
        step <= offer_kind == 2'd0 ? STREAM : LOAD_A;
      end else if (step == LOAD_A) begin
        if (issue) begin
          step <= kind == 2'd2 ? LOAD_B : STREAM;
        end
      end else if (step == LOAD_B) begin
        if (issue) begin
          step <= STREAM;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_job) begin
      kind <= offer_kind;
      prefix_i <= offer_i;
      prefix_j <= offer_j;
      last_row <= offer_last[9:3];
      last_bank <= offer_last[2:0];
    end
  end

  // Move the rows of the job through the window. The second row can empty first only
  // when it is the last row of the job, so the window refills only when it moves on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 8'd0;
      second_pending <= 8'd0;
    end else if (start_job) begin
      first_row <= offer_row;
      first_pending <= offer_pending;
      second_row <= offer_row + 7'd1;
      second_pending <= offer_second_pending;
      feed_row <= {1'b0, offer_row} + 8'd2;
    end else if (busy && step == STREAM) begin
      if (first_left == 8'd0) begin
        first_row <= second_row;
        first_pending <= second_left;
        second_row <= feed_row[6:0];
        second_pending <= feed_valid ? feed_pending : 8'd0;
        if (feed_valid) begin
          feed_row <= feed_row + 8'd1;
        end
      end else begin
        first_pending <= first_left;
        second_pending <= second_left;
      end
    end
  end

  // Register the request and track it to the lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 5'd0;
    end else begin
      track_valid <= {track_valid[3:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    track_code <= {track_code[3:0], issue_code};
    track_index <= {track_index[3:0], issue_index};
    track_context <= {track_context[3:0], search_ctx};
    req_row <= {search_ctx, issue_row};
  end

  assign req_valid = track_valid[0];

  // Check that the record read is the one requested five edges ago
  always_ff @(posedge clk) begin
    if (rst_n && track_valid[4]) begin
      assert (ret_data[113:104] == track_index[4] && ret_data[114] == track_context[4])
        else $error("lane %0d: record does not match its request", LANE);
    end
  end

  // Capture the record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= track_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    record_code <= track_code[4];
    record_pos <= ret_data[15:0];
    record_mask <= ret_data[21:19];
    record_metric <= ret_data[33:22];
    record_delta <= ret_data[38:34];
    record_runs <= ret_data[90:39];
    record_syndrome <= ret_data[102:91];
    record_single <= ret_data[103];
    record_index <= ret_data[113:104];
  end

  // Find the checks shared with each prefix
  lane_overlap u_overlap_a (
    .prefix_runs (prefix_a_runs),
    .record_runs (record_runs),
    .record_mask (record_mask),
    .hits        (hits_a)
  );

  lane_overlap u_overlap_b (
    .prefix_runs (prefix_b_runs),
    .record_runs (record_runs),
    .record_mask (record_mask),
    .hits        (hits_b)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    touch_code <= record_code;
    touch_a <= uses_prefix_a(record_code) ? hits_a & {4{prefix_a_mask}} : 12'd0;
    touch_b <= record_code == TEST_TRIPLE ? hits_b & {4{prefix_b_mask}} : 12'd0;
    touch_pos <= record_pos;
    touch_mask <= record_mask;
    touch_metric <= record_metric;
    touch_delta <= record_delta;
    touch_index <= record_index;
    touch_bad <= record_pos == 16'hFFFF || record_single && record_code != TEST_SINGLE;
  end

  // Keep the prefixes, and fold the checks shared by both into the sign of prefix A.
  // A check that A and B share counts +2 where a check of A alone counts -2,
  // so the triple term needs no count of its own.
  // A new job's first load issues at the earliest in the cycle after the last test of
  // the job before, so these registers change no earlier than the edge that ends that
  // test's sum stage. An earlier load would corrupt the result of that test.
  always_ff @(posedge clk) begin
    if (touch_valid && touch_code == PASS_B) begin
      prefix_a_sign <= prefix_a_sign ^ touch_a;
    end
    if (record_valid && record_code == PASS_A) begin
      prefix_a_pos <= record_pos;
      prefix_a_mask <= record_mask;
      prefix_a_runs <= record_runs;
      prefix_a_sign <= record_syndrome;
      prefix_a_index <= record_index;
    end
    if (record_valid && record_code == PASS_B) begin
      prefix_b_pos <= record_pos;
      prefix_b_mask <= record_mask;
      prefix_b_runs <= record_runs;
      prefix_b_syndrome <= record_syndrome;
      prefix_b_index <= record_index;
    end
  end

  // Count shared checks by syndrome bit and add the record to the prefix sums
  assign shared = {touch_b, touch_a};
  assign sign = {prefix_b_syndrome, prefix_a_sign};
  assign near_a = uses_prefix_a(touch_code) && close_start(touch_pos, prefix_a_pos);
  assign near_b = touch_code == TEST_TRIPLE && close_start(touch_pos, prefix_b_pos);
  assign use_base = uses_prefix_a(touch_code);
  assign weight_sum = (use_base ? base_weight : {1'b0, search_w}) + 13'(signed'(touch_delta)) + {7'd0, count_ones(shared & sign), 1'b0} - {7'd0, count_ones(shared & ~sign), 1'b0};
  assign metric_sum = (use_base ? base_metric : 14'd0) + 14'(signed'(touch_metric));
  assign ok_sum = !(touch_bad || near_a || near_b) && (!use_base || base_ok);

  // Keep the sums of a load as the base of the tests behind it
  always_ff @(posedge clk) begin
    if (touch_valid && !touch_code[2]) begin
      base_weight <= weight_sum;
      base_metric <= metric_sum;
      base_ok <= ok_sum;
    end
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= touch_valid && touch_code[2];
    end
  end

  always_ff @(posedge clk) begin
    res_ok <= ok_sum;
    res_weight <= weight_sum;
    res_metric <= metric_sum;
    res_count <= touch_code[1:0] + 2'd1;
    case (touch_code[1:0])
      2'd0: begin
        res_key <= {2'd0, touch_index, 20'd0};
        res_pos <= {16'd0, 16'd0, touch_pos};
        res_mask <= {3'd0, 3'd0, touch_mask};
      end
      2'd1: begin
        res_key <= {2'd1, prefix_a_index, touch_index, 10'd0};
        res_pos <= {16'd0, touch_pos, prefix_a_pos};
        res_mask <= {3'd0, touch_mask, prefix_a_mask};
      end
      default: begin
        res_key <= {2'd2, prefix_a_index, prefix_b_index, touch_index};
        res_pos <= {touch_pos, prefix_b_pos, prefix_a_pos};
        res_mask <= {touch_mask, prefix_b_mask, prefix_a_mask};
      end
    endcase
  end

  // Flag an idle lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_empty <= 1'b1;
    end else begin
      lane_empty <= !busy_next && !issue && track_valid == 5'd0 && !record_valid && !touch_valid;
    end
  end

endmodule
