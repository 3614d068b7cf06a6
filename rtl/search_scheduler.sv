// Search scheduler

module search_scheduler #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        search_start,
  input  logic                        search_ctx,
  input  logic [11:0]                 search_w,
  input  logic [11:0]                 cfg_pair_threshold,
  input  logic [11:0]                 cfg_triple_threshold,
  input  logic [10:0]                 cfg_pair_pool,
  input  logic [10:0]                 cfg_triple_pool,
  output logic [2:0]                  phase,
  output logic                        stop,
  output logic                        reg_ctx,
  output logic [11:0]                 reg_w,
  output logic [LANES-1:0]            job_valid,
  input  logic [LANES-1:0]            job_ready,
  output logic [1:0]                  job_kind,
  output logic [9:0]                  job_i,
  output logic [9:0]                  job_j,
  output logic [9:0]                  job_first,
  output logic [9:0]                  job_last,
  input  logic [LANES-1:0]            res_valid,
  input  logic [LANES-1:0]            res_ok,
  input  logic [LANES-1:0][12:0]      res_weight,
  input  logic [LANES-1:0][13:0]      res_metric,
  input  logic [LANES-1:0][31:0]      res_key,
  input  logic [LANES-1:0][1:0]       res_count,
  input  logic [LANES-1:0][2:0][15:0] res_pos,
  input  logic [LANES-1:0][2:0][2:0]  res_mask,
  input  logic [LANES-1:0]            lane_empty,
  output logic                        search_done,
  output logic [1:0]                  done_status,
  output logic [11:0]                 done_weight,
  output logic [1:0]                  done_count,
  output logic [2:0][15:0]            done_pos,
  output logic [2:0][2:0]             done_mask,
  output logic [16:0]                 last_tested
);

  localparam logic [16:0] WINDOW = 17'(4608 * LANES);
  localparam logic [16:0] JOB_OVERHEAD = 17'd12;

  // Phase counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Search context and weight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ctx <= 1'b0;
      reg_w <= '0;
    end else if (search_start) begin
      reg_ctx <= search_ctx;
      reg_w <= search_w;
    end
  end

  // Choose what follows the singles
  logic pair_mode;
  logic triple_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_mode <= 1'b0;
      triple_mode <= 1'b0;
    end else begin
      pair_mode <= reg_w >= cfg_pair_threshold;
      triple_mode <= reg_w >= cfg_triple_threshold;
    end
  end

  // Next job in canonical order
  logic       hand;
  logic       pending_valid;
  logic [1:0] pending_kind;
  logic [9:0] pending_i;
  logic [9:0] pending_j;
  logic [9:0] pending_first;
  logic [9:0] pending_last;
  logic [9:0] pending_size;

  sched_job_order u_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (search_start),
    .advance       (hand),
    .pair_mode     (pair_mode),
    .triple_mode   (triple_mode),
    .pair_pool     (cfg_pair_pool),
    .triple_pool   (cfg_triple_pool),
    .valid         (pending_valid),
    .kind          (pending_kind),
    .first_index   (pending_i),
    .second_index  (pending_j),
    .stream_first  (pending_first),
    .stream_last   (pending_last),
    .size          (pending_size)
  );

  // Zero-weight results
  logic [LANES-1:0] zero_results;
  logic             zero_found;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_zero
    assign zero_results[lane] = res_valid[lane] && res_ok[lane] && res_weight[lane] == '0;
  end

  assign zero_found = zero_results != '0;

  // Window count
  // A pair or triple job is charged 12 lane cycles beyond its combinations, which
  // stands for its prefix loads and partial rows, so the window bounds the search time.
  logic        searching;
  logic        window_open;
  logic [16:0] handed_count;
  logic [16:0] handed_after;
  logic [16:0] window_cost;
  logic [16:0] cost_after;

  assign handed_after = handed_count + 17'(pending_size);
  assign cost_after = window_cost + 17'(pending_size) + (pending_kind == 2'd0 ? 17'd0 : JOB_OVERHEAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handed_count <= '0;
      window_cost <= '0;
      window_open <= 1'b0;
    end else if (search_start) begin
      handed_count <= '0;
      window_cost <= '0;
      window_open <= 1'b1;
    end else if (hand) begin
      handed_count <= handed_after;
      window_cost <= cost_after;
      window_open <= cost_after < WINDOW;
    end
  end

  // Search time limit
  // Record writes of the next report take lane turns that the window does not count, so
  // the lanes are also stopped in cycle SEARCH_LIMIT of the search. That bounds the wait
  // of a report whose search follows this one.
  localparam logic [12:0] SEARCH_LIMIT = 13'd5440;

  logic [12:0] search_cycles;
  logic        time_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_cycles <= '0;
    end else if (search_start) begin
      search_cycles <= 13'd1;
    end else if (searching && !stop) begin
      search_cycles <= search_cycles + 13'd1;
    end
  end

  assign time_up = searching && search_cycles == SEARCH_LIMIT - 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
    end else if (search_start) begin
      stop <= 1'b0;
    end else if (zero_found || time_up) begin
      stop <= 1'b1;
    end
  end

  // Hand the job to the lowest free lane
  logic [LANES-1:0] free_lanes;
  logic [LANES-1:0] chosen_lane;
  logic             jobs_left;

  assign free_lanes = job_ready & ~job_valid;
  assign chosen_lane = free_lanes & (~free_lanes + LANES'(1));
  assign jobs_left = pending_valid && window_open && !stop;

  // Hold back jobs from the cycle in which a zero-weight result or the time limit shows
  assign hand = searching && jobs_left && !zero_found && !time_up && free_lanes != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      job_valid <= hand ? chosen_lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand) begin
      job_kind <= pending_kind;
      job_i <= pending_i;
      job_j <= pending_j;
      job_first <= pending_first;
      job_last <= pending_last;
    end
  end

  // Best result
  logic results_busy;
  logic finished;
  logic done_inexact;

  sched_best #(
    .LANES (LANES)
  ) u_best (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (search_start),
    .start_weight (search_w),
    .res_valid    (res_valid),
    .res_ok       (res_ok),
    .res_weight   (res_weight),
    .res_metric   (res_metric),
    .res_key      (res_key),
    .res_count    (res_count),
    .res_pos      (res_pos),
    .res_mask     (res_mask),
    .finish       (finished),
    .busy         (results_busy),
    .done         (search_done),
    .done_inexact (done_inexact),
    .done_weight  (done_weight),
    .done_count   (done_count),
    .done_pos     (done_pos),
    .done_mask    (done_mask)
  );

  assign done_status = {1'b0, done_inexact};

  // End of search
  assign finished = searching && !jobs_left && job_valid == '0 && &lane_empty && res_valid == '0 && !results_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else if (search_start) begin
      searching <= 1'b1;
    end else if (finished) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tested <= '0;
    end else if (finished) begin
      last_tested <= handed_count;
    end
  end

  // Check the hand-out rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(search_start && searching))
        else $error("search started during a search");
      assert ((job_valid & ~job_ready) == '0)
        else $error("job given to a busy lane");
    end
  end

endmodule
