// Best search result

module sched_best #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [11:0]                 start_weight,
  input  logic [LANES-1:0]            res_valid,
  input  logic [LANES-1:0]            res_ok,
  input  logic [LANES-1:0][12:0]      res_weight,
  input  logic [LANES-1:0][13:0]      res_metric,
  input  logic [LANES-1:0][31:0]      res_key,
  input  logic [LANES-1:0][1:0]       res_count,
  input  logic [LANES-1:0][2:0][15:0] res_pos,
  input  logic [LANES-1:0][2:0][2:0]  res_mask,
  input  logic                        finish,
  output logic                        busy,
  output logic                        done,
  output logic                        done_inexact,
  output logic [11:0]                 done_weight,
  output logic [1:0]                  done_count,
  output logic [2:0][15:0]            done_pos,
  output logic [2:0][2:0]             done_mask
);

  typedef struct packed {
    logic [12:0] weight;
    logic [13:0] metric;
    logic [31:0] key;
  } order_t;

  typedef struct packed {
    logic             ok;
    logic             inexact;
    order_t           order;
    logic [1:0]       count;
    logic [2:0][15:0] pos;
    logic [2:0][2:0]  mask;
  } result_t;

  // Field comparisons of a challenger against a holder
  typedef struct packed {
    logic weight_less;
    logic weight_equal;
    logic metric_greater;
    logic metric_equal;
    logic key_high_less;
    logic key_high_equal;
    logic key_low_less;
  } relation_t;

  // Compare in 16-bit pieces, so that each piece fits in a cycle beside its register
  function automatic relation_t relate(order_t challenger, order_t holder);
    relation_t relation;
    relation.weight_less = challenger.weight < holder.weight;
    relation.weight_equal = challenger.weight == holder.weight;
    relation.metric_greater = $signed(challenger.metric) > $signed(holder.metric);
    relation.metric_equal = challenger.metric == holder.metric;
    relation.key_high_less = challenger.key[31:16] < holder.key[31:16];
    relation.key_high_equal = challenger.key[31:16] == holder.key[31:16];
    relation.key_low_less = challenger.key[15:0] < holder.key[15:0];
    return relation;
  endfunction

  // Rank by lower weight, then larger metric, then lower key
  function automatic logic ranks_above(relation_t relation);
    logic key_less;
    logic metric_above;
    key_less = relation.key_high_less || (relation.key_high_equal && relation.key_low_less);
    metric_above = relation.metric_greater || (relation.metric_equal && key_less);
    return relation.weight_less || (relation.weight_equal && metric_above);
  endfunction

  function automatic logic beats(logic challenger_ok, logic holder_ok, relation_t relation);
    return challenger_ok && (!holder_ok || ranks_above(relation));
  endfunction

  // Lane results
  result_t [LANES-1:0] incoming;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming[lane].ok = res_valid[lane] && res_ok[lane];
      incoming[lane].inexact = res_weight[lane] != '0;
      incoming[lane].order.weight = res_weight[lane];
      incoming[lane].order.metric = res_metric[lane];
      incoming[lane].order.key = res_key[lane];
      incoming[lane].count = res_count[lane];
      incoming[lane].pos = res_pos[lane];
      incoming[lane].mask = res_mask[lane];
    end
  end

  // Stage 1: hold the results and rank every pair
  result_t [LANES-1:0]              entry;
  relation_t [LANES-1:0][LANES-1:0] pair_relation;

  always_ff @(posedge clk) begin
    entry <= incoming;
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry[lane].ok <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int first = 0; first < LANES; first++) begin
      for (int second = 0; second < LANES; second++) begin
        if (first < second) begin
          pair_relation[first][second] <= relate(incoming[first].order, incoming[second].order);
        end else begin
          pair_relation[first][second] <= '0;
        end
      end
    end
  end

  logic [LANES-1:0] entry_ok;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry_ok[lane] = entry[lane].ok;
    end
  end

  // Stage 2: take the entry that beats all others
  logic [LANES-1:0] wins;
  result_t          winner;

  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      wins[first] = entry[first].ok;
      for (int second = 0; second < LANES; second++) begin
        if (first < second) begin
          wins[first] = wins[first] && (!entry[second].ok || ranks_above(pair_relation[first][second]));
        end else if (first > second) begin
          wins[first] = wins[first] && (!entry[second].ok || !ranks_above(pair_relation[second][first]));
        end
      end
    end
  end

  always_comb begin
    winner = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      winner = winner | (entry[lane] & {$bits(result_t){wins[lane]}});
    end
  end

  // Alternate winners between two running bests, so that each merge has two cycles
  logic    turn;
  result_t held_even;
  result_t held_odd;
  logic    take_even;
  logic    take_odd;
  result_t best_even;
  result_t best_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  always_ff @(posedge clk) begin
    if (!turn) begin
      held_even <= winner;
    end
    if (!rst_n) begin
      held_even.ok <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (turn) begin
      held_odd <= winner;
    end
    if (!rst_n) begin
      held_odd.ok <= 1'b0;
    end
  end

  // Compare each held winner with its best one cycle ahead of the merge
  relation_t relation_even;
  relation_t relation_odd;

  always_ff @(posedge clk) begin
    relation_even <= relate(held_even.order, best_even.order);
  end

  always_ff @(posedge clk) begin
    relation_odd <= relate(held_odd.order, best_odd.order);
  end

  assign take_even = beats(held_even.ok, best_even.ok, relation_even);
  assign take_odd = beats(held_odd.ok, best_odd.ok, relation_odd);

  // Start both bests as no combination at weight W
  always_ff @(posedge clk) begin
    if (start) begin
      best_even <= '0;
      best_even.inexact <= 1'b1;
      best_even.order.weight <= {1'b0, start_weight};
    end else if (!turn && take_even) begin
      best_even <= held_even;
    end
    if (!rst_n) begin
      best_even.ok <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      best_odd <= '0;
      best_odd.inexact <= 1'b1;
      best_odd.order.weight <= {1'b0, start_weight};
    end else if (turn && take_odd) begin
      best_odd <= held_odd;
    end
    if (!rst_n) begin
      best_odd.ok <= 1'b0;
    end
  end

  assign busy = entry_ok != '0 || held_even.ok || held_odd.ok;

  // Pick between the two bests once all results are in
  relation_t relation_final;
  logic      take_odd_final;
  logic      deciding;

  always_ff @(posedge clk) begin
    relation_final <= relate(best_odd.order, best_even.order);
  end

  assign take_odd_final = beats(best_odd.ok, best_even.ok, relation_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      done <= 1'b0;
    end else begin
      deciding <= finish;
      done <= deciding;
    end
  end

  always_ff @(posedge clk) begin
    if (deciding) begin
      if (take_odd_final) begin
        done_inexact <= best_odd.inexact;
        done_weight <= best_odd.order.weight[11:0];
        done_count <= best_odd.count;
        done_pos <= best_odd.pos;
        done_mask <= best_odd.mask;
      end else begin
        done_inexact <= best_even.inexact;
        done_weight <= best_even.order.weight[11:0];
        done_count <= best_even.count;
        done_pos <= best_even.pos;
        done_mask <= best_even.mask;
      end
    end
  end

  // Check that exactly one entry wins whenever a valid result is held
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (entry_ok == '0 || $onehot(wins))
        else $error("no single winner among valid results");
    end
  end

endmodule
