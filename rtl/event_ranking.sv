// Event ranking

module event_ranking (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  front_abort,
  input  logic                  ev_valid,
  input  logic [15:0]           ev_pos,
  input  logic [7:0][7:0]       ev_ok,
  input  logic [7:0][7:0][11:0] ev_metric,
  input  logic                  ev_last,
  input  logic [7:0][2:0]       cfg_ev_mask,
  output logic                  rank_hold,
  output logic                  rk_valid,
  input  logic                  rk_ready,
  output logic [5:0]            rk_sub_block,
  output logic [3:0]            rk_rank,
  output logic [15:0]           rk_pos,
  output logic [2:0]            rk_type,
  output logic [2:0]            rk_mask,
  output logic [11:0]           rk_metric,
  output logic                  rk_empty,
  output logic                  rk_last
);

  // A lower event wins a tie, so the later event must be strictly better
  function automatic logic later_better(logic ok_a, logic [11:0] metric_a, logic ok_b, logic [11:0] metric_b);
    return ok_b && (!ok_a || (signed'(metric_b) > signed'(metric_a)));
  endfunction

  // Position of the incoming group
  logic [6:0] in_group;
  logic [5:0] in_sub_block;
  logic       in_end;

  assign in_end = (in_group == 7'd71);

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      in_group <= '0;
      in_sub_block <= '0;
    end else if (ev_valid) begin
      if (in_end) begin
        in_group <= '0;
        in_sub_block <= in_sub_block + 6'd1;
      end else begin
        in_group <= in_group + 7'd1;
      end
    end
  end

  // Comparison tree, first two levels
  logic [7:0][1:0]        pair_ok;
  logic [7:0][1:0][11:0]  pair_metric;
  logic [7:0][1:0][1:0]   pair_type;
  logic                   tree_valid;
  logic [6:0]             tree_group;
  logic [5:0]             tree_sub_block;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      for (int h = 0; h < 2; h++) begin
        logic [1:0]       low_ok;
        logic [1:0][11:0] low_metric;
        logic [1:0]       low_pick;
        logic             pick;
        for (int i = 0; i < 2; i++) begin
          low_pick[i] = later_better(ev_ok[q][4 * h + 2 * i], ev_metric[q][4 * h + 2 * i], ev_ok[q][4 * h + 2 * i + 1], ev_metric[q][4 * h + 2 * i + 1]);
          low_ok[i] = ev_ok[q][4 * h + 2 * i + 32'(low_pick[i])];
          low_metric[i] = ev_metric[q][4 * h + 2 * i + 32'(low_pick[i])];
        end
        pick = later_better(low_ok[0], low_metric[0], low_ok[1], low_metric[1]);
        pair_ok[q][h] <= low_ok[32'(pick)];
        pair_metric[q][h] <= low_metric[32'(pick)];
        pair_type[q][h] <= {pick, low_pick[32'(pick)]};
      end
    end
    tree_group <= in_group;
    tree_sub_block <= in_sub_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= ev_valid;
    end
  end

  // Comparison tree, last level
  logic [7:0]        best_ok;
  logic [7:0][11:0]  best_metric;
  logic [7:0][2:0]   best_type;
  logic              best_valid;
  logic [6:0]        group;
  logic [5:0]        sub_block;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      logic pick;
      pick = later_better(pair_ok[q][0], pair_metric[q][0], pair_ok[q][1], pair_metric[q][1]);
      best_ok[q] <= pair_ok[q][32'(pick)];
      best_metric[q] <= pair_metric[q][32'(pick)];
      best_type[q] <= {pick, pair_type[q][32'(pick)]};
    end
    group <= tree_group;
    sub_block <= tree_sub_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= tree_valid;
    end
  end

  // Swap the fill parity at the end of each sub-block
  logic sub_block_end;
  logic fill_parity;

  assign sub_block_end = best_valid && (group == 7'd71);

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      fill_parity <= 1'b0;
    end else if (sub_block_end) begin
      fill_parity <= !fill_parity;
    end
  end

  // Merge sequence, sixteen pops right after the sub-block ends.
  // The merge must pop once every cycle from the first cycle after the swap:
  // a list takes at most one new entry a cycle, so its new entries never
  // outnumber the pops, and sixteen slots hold whatever both sub-blocks need.
  logic       merging;
  logic [3:0] merge_rank;
  logic       merge_last;
  logic [5:0] merge_sub_block;
  logic       drop_old;

  assign merge_last = merging && (merge_rank == 4'd15);
  assign drop_old = merge_last;

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      merging <= 1'b0;
      merge_rank <= '0;
    end else if (sub_block_end) begin
      merging <= 1'b1;
      merge_rank <= '0;
    end else if (merging) begin
      merge_rank <= merge_rank + 4'd1;
      if (merge_last) begin
        merging <= 1'b0;
      end
    end
    if (sub_block_end) begin
      merge_sub_block <= sub_block;
    end
  end

  // Interleaved lists
  logic [7:0]        head_old;
  logic [7:0][11:0]  head_metric;
  logic [7:0][6:0]   head_group;
  logic [7:0][2:0]   head_type;
  logic [7:0][19:0]  head_key;
  logic [7:0]        winner;

  for (genvar q = 0; q < 8; q++) begin : g_list
    rank_list list (
      .clk           (clk),
      .rst_n         (rst_n),
      .flush         (front_abort),
      .fill_parity   (fill_parity),
      .insert        (best_valid && best_ok[q]),
      .insert_metric (best_metric[q]),
      .insert_group  (group),
      .insert_type   (best_type[q]),
      .pop           (merging && winner[q] && head_old[q]),
      .drop_old      (drop_old),
      .head_old      (head_old[q]),
      .head_metric   (head_metric[q]),
      .head_group    (head_group[q]),
      .head_type     (head_type[q]),
      .head_key      (head_key[q])
    );
  end

  // Merge the list heads
  logic        pick_old;
  logic [11:0] pick_metric;
  logic [6:0]  pick_group;
  logic [2:0]  pick_type;
  logic [2:0]  pick_list;

  rank_merge merge (
    .head_key    (head_key),
    .head_old    (head_old),
    .head_metric (head_metric),
    .head_group  (head_group),
    .head_type   (head_type),
    .winner      (winner),
    .pick_old    (pick_old),
    .pick_metric (pick_metric),
    .pick_group  (pick_group),
    .pick_type   (pick_type),
    .pick_list   (pick_list)
  );

  // Output buffer, one sub-block in rank order
  typedef struct packed {
    logic        valid;
    logic [11:0] metric;
    logic [6:0]  group;
    logic [2:0]  list;
    logic [2:0]  kind;
  } ranked_t;

  ranked_t     ranked [16];
  logic [4:0]  written;
  logic [4:0]  loaded;
  logic        busy;
  logic        load_output;
  ranked_t     next_out;
  logic [15:0] base_pos;

  always_ff @(posedge clk) begin
    if (merging) begin
      ranked[merge_rank] <= '{valid: pick_old, metric: pick_metric, group: pick_group, list: pick_list, kind: pick_type};
    end
  end

  // Stream the ranks
  assign next_out = ranked[loaded[3:0]];
  assign load_output = (loaded < written) && (!rk_valid || rk_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      busy <= 1'b0;
      written <= '0;
      loaded <= '0;
      rk_valid <= 1'b0;
      rk_sub_block <= '0;
      rk_rank <= '0;
      rk_empty <= 1'b0;
      rk_last <= 1'b0;
    end else begin
      if (sub_block_end) begin
        busy <= 1'b1;
        written <= '0;
        loaded <= '0;
      end else begin
        if (rk_valid && rk_ready && rk_rank == 4'd15) begin
          busy <= 1'b0;
        end
        if (merging) begin
          written <= written + 5'd1;
        end
        if (load_output) begin
          loaded <= loaded + 5'd1;
        end
      end
      if (load_output) begin
        rk_valid <= 1'b1;
        rk_sub_block <= merge_sub_block;
        rk_rank <= loaded[3:0];
        rk_empty <= !next_out.valid;
        rk_last <= (merge_sub_block == 6'd63) && (loaded[3:0] == 4'd15);
      end else if (rk_ready) begin
        rk_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sub_block_end) begin
      base_pos <= 16'({sub_block, 9'd0}) + 16'({sub_block, 6'd0});
    end
    if (load_output) begin
      if (next_out.valid) begin
        rk_pos <= base_pos + 16'({next_out.group, next_out.list});
        rk_type <= next_out.kind;
        rk_mask <= cfg_ev_mask[next_out.kind];
        rk_metric <= next_out.metric;
      end else begin
        rk_pos <= '0;
        rk_type <= '0;
        rk_mask <= '0;
        rk_metric <= '0;
      end
    end
  end

  assign rank_hold = busy;

  // Check that a sub-block has left before the next one ends
  always_ff @(posedge clk) begin
    if (rst_n && !front_abort && sub_block_end) begin
      assert (!busy) else $error("sub-block ended while the previous one was still streaming");
    end
    if (rst_n && !front_abort && ev_valid) begin
      assert (ev_pos == 16'({in_sub_block, 9'd0}) + 16'({in_sub_block, 6'd0}) + 16'({in_group, 3'd0})) else $error("group position out of step");
      assert (ev_last == (in_end && in_sub_block == 6'd63)) else $error("sector end out of step");
    end
  end

endmodule
