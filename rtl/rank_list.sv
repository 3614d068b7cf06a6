// Interleaved best-16 list

module rank_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        fill_parity,
  input  logic        insert,
  input  logic [11:0] insert_metric,
  input  logic [6:0]  insert_group,
  input  logic [2:0]  insert_type,
  input  logic        pop,
  input  logic        drop_old,
  output logic        head_old,
  output logic [11:0] head_metric,
  output logic [6:0]  head_group,
  output logic [2:0]  head_type,
  output logic [19:0] head_key
);

  localparam int SLOTS = 16;

  typedef struct packed {
    logic        valid;
    logic        parity;
    logic [11:0] metric;
    logic [6:0]  group;
    logic [2:0]  kind;
  } entry_t;

  entry_t slot [SLOTS];

  // Classify the slots against the candidate
  logic [SLOTS+1:0] is_new;
  logic [SLOTS+1:0] is_old;
  logic [SLOTS+1:0] beaten;

  always_comb begin
    is_new = '0;
    is_old = '0;
    beaten = '0;
    for (int s = 0; s < SLOTS; s++) begin
      is_new[s + 1] = slot[s].valid && (slot[s].parity == fill_parity);
      is_old[s + 1] = slot[s].valid && (slot[s].parity != fill_parity);
      beaten[s + 1] = !is_new[s + 1] || (signed'(insert_metric) > signed'(slot[s].metric));
    end
  end

  // Update every slot from itself, its upstream neighbour or the candidate.
  // New entries grow from slot 0 under parity 0 and from the last slot under
  // parity 1, so the old sub-block keeps its best entry at the opposite end.
  // A new entry that reaches the old region overwrites its worst entry, which
  // the merge no longer needs by then.
  entry_t candidate;

  assign candidate = '{valid: 1'b1, parity: fill_parity, metric: insert_metric, group: insert_group, kind: insert_type};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int BELOW = s;
    localparam int ABOVE = s + 2;
    logic   up_beaten;
    logic   up_new;
    logic   up_old;
    entry_t up_entry;
    logic   take_candidate;
    logic   take_up;
    logic   free;
    entry_t next;

    assign up_beaten = fill_parity ? beaten[ABOVE] : beaten[BELOW];
    assign up_new = fill_parity ? is_new[ABOVE] : is_new[BELOW];
    assign up_old = fill_parity ? is_old[ABOVE] : is_old[BELOW];

    if (s == 0) begin : g_first
      assign up_entry = slot[1];
    end else if (s == SLOTS - 1) begin : g_last
      assign up_entry = slot[SLOTS - 2];
    end else begin : g_middle
      assign up_entry = fill_parity ? slot[s + 1] : slot[s - 1];
    end

    assign take_candidate = insert && beaten[s + 1] && !up_beaten;
    assign take_up = (insert && up_beaten && up_new) || (pop && is_old[s + 1] && up_old);
    assign free = pop && is_old[s + 1] && !up_old;

    always_comb begin
      if (take_candidate) begin
        next = candidate;
      end else if (take_up) begin
        next = up_entry;
      end else begin
        next = slot[s];
        if (free) begin
          next.valid = 1'b0;
        end
      end
      if (drop_old && (next.parity != fill_parity)) begin
        next.valid = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        slot[s].valid <= 1'b0;
      end else begin
        slot[s].valid <= next.valid;
      end
      slot[s].parity <= next.parity;
      slot[s].metric <= next.metric;
      slot[s].group <= next.group;
      slot[s].kind <= next.kind;
    end
  end

  // Present the best old entry to the merge
  entry_t head;

  assign head = fill_parity ? slot[0] : slot[SLOTS - 1];
  assign head_old = head.valid && (head.parity != fill_parity);
  assign head_metric = head.metric;
  assign head_group = head.group;
  assign head_type = head.kind;
  assign head_key = head_old ? {1'b1, !head.metric[11], head.metric[10:0], ~head.group} : 20'd0;

endmodule
