// Merge of the interleaved lists

module rank_merge (
  input  logic [7:0][19:0] head_key,
  input  logic [7:0]       head_old,
  input  logic [7:0][11:0] head_metric,
  input  logic [7:0][6:0]  head_group,
  input  logic [7:0][2:0]  head_type,
  output logic [7:0]       winner,
  output logic             pick_old,
  output logic [11:0]      pick_metric,
  output logic [6:0]       pick_group,
  output logic [2:0]       pick_type,
  output logic [2:0]       pick_list
);

  // Pick the best head, the lower list on equal keys
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          winner[i] = winner[i] && (head_key[i] > head_key[j]);
        end else if (j > i) begin
          winner[i] = winner[i] && (head_key[i] >= head_key[j]);
        end
      end
    end
  end

  // Take the winning head
  always_comb begin
    pick_old = 1'b0;
    pick_metric = '0;
    pick_group = '0;
    pick_type = '0;
    pick_list = '0;
    for (int q = 0; q < 8; q++) begin
      if (winner[q]) begin
        pick_old = pick_old | head_old[q];
        pick_metric = pick_metric | head_metric[q];
        pick_group = pick_group | head_group[q];
        pick_type = pick_type | head_type[q];
        pick_list = pick_list | 3'(q);
      end
    end
  end

endmodule
