// Record builder

module record_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         front_start,
  input  logic         front_ctx,
  input  logic         front_abort,
  input  logic         rk_valid,
  output logic         rk_ready,
  input  logic [5:0]   rk_sub_block,
  input  logic [3:0]   rk_rank,
  input  logic [15:0]  rk_pos,
  input  logic [2:0]   rk_type,
  input  logic [2:0]   rk_mask,
  input  logic [11:0]  rk_metric,
  input  logic         rk_empty,
  input  logic         rk_last,
  output logic         syn_rd_en,
  output logic [6:0]   syn_rd_addr,
  input  logic [63:0]  syn_rd_data,
  output logic         sht_rd_en,
  output logic [7:0]   sht_rd_addr,
  input  logic [51:0]  sht_rd_data,
  output logic         wr_pre_valid,
  output logic [2:0]   wr_pre_bank,
  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [127:0] wr_data,
  output logic         builder_busy,
  output logic         builder_done,
  output logic         builder_ctx
);

  typedef struct packed {
    logic [15:0] pos;
    logic [2:0]  event_type;
    logic [2:0]  mask;
    logic [11:0] metric;
    logic [3:0]  rank;
    logic [5:0]  sub_block;
    logic        empty;
    logic        last;
    logic [2:0]  flip_this;
    // offsets 0 and 1 of the next column
    logic [1:0]  flip_next;
  } entry_t;

  typedef struct packed {
    entry_t      entry;
    logic [51:0] footprint;
  } finish_t;

  // Report state
  logic done_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      builder_busy <= 1'b0;
      builder_ctx <= 1'b0;
    end else begin
      if (front_start) begin
        builder_busy <= 1'b1;
        builder_ctx <= front_ctx;
      end else if (front_abort | done_now) begin
        builder_busy <= 1'b0;
      end
    end
  end

  // Check that reports do not overlap
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(front_start & builder_busy)) else $error("report started while building");
    end
  end

  // Input queue
  typedef struct packed {
    logic [15:0] pos;
    logic [2:0]  event_type;
    logic [2:0]  mask;
    logic [11:0] metric;
    logic [3:0]  rank;
    logic [5:0]  sub_block;
    logic        empty;
    logic        last;
  } ranked_t;

  ranked_t    input_queue [4];
  logic [1:0] input_write;
  logic [1:0] input_read;
  logic [2:0] input_count;
  logic [2:0] input_count_next;
  logic       input_load;
  logic       input_move;
  logic       fetch_valid;
  logic       fetch_move;
  ranked_t    head_ranked;

  assign input_load = rk_valid & rk_ready;
  assign input_move = (input_count != 3'd0) & (~fetch_valid | fetch_move);
  assign input_count_next = input_count + 3'(input_load) - 3'(input_move);
  assign head_ranked = input_queue[input_read];

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      input_write <= 2'd0;
      input_read <= 2'd0;
      input_count <= 3'd0;
      rk_ready <= 1'b0;
    end else begin
      input_write <= input_write + 2'(input_load);
      input_read <= input_read + 2'(input_move);
      input_count <= input_count_next;
      rk_ready <= ((builder_busy & ~done_now) | front_start) & (input_count_next != 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (input_load) begin
      input_queue[input_write] <= '{pos: rk_pos, event_type: rk_type, mask: rk_mask, metric: rk_metric,
                                    rank: rk_rank, sub_block: rk_sub_block, empty: rk_empty, last: rk_last};
    end
  end

  // Place the entry in its sub-block
  logic [3:0] block_offset;
  logic [9:0] input_relative;
  logic [1:0] input_step;
  logic       at_142;
  logic       at_143;
  entry_t     input_entry;

  // Subtract 576 b in units of 64. Only the low four bits can differ,
  // because the entry lies in its sub-block.
  assign block_offset = head_ranked.pos[9:6] - {head_ranked.sub_block[0], 3'd0} - head_ranked.sub_block[3:0];
  assign input_relative = {block_offset, head_ranked.pos[5:0]};
  assign input_step = 2'(input_relative >= 10'd144) + 2'(input_relative >= 10'd288) + 2'(input_relative >= 10'd432);
  assign at_142 = (input_relative == 10'd142) | (input_relative == 10'd286) | (input_relative == 10'd430) | (input_relative == 10'd574);
  assign at_143 = (input_relative == 10'd143) | (input_relative == 10'd287) | (input_relative == 10'd431) | (input_relative == 10'd575);

  always_comb begin
    input_entry.pos = head_ranked.pos;
    input_entry.event_type = head_ranked.event_type;
    input_entry.mask = head_ranked.mask;
    input_entry.metric = head_ranked.metric;
    input_entry.rank = head_ranked.rank;
    input_entry.sub_block = head_ranked.sub_block;
    input_entry.empty = head_ranked.empty;
    input_entry.last = head_ranked.last;
    input_entry.flip_this = {head_ranked.mask[2] & ~at_142 & ~at_143, head_ranked.mask[1] & ~at_143, head_ranked.mask[0]};
    input_entry.flip_next = {at_143 & head_ranked.mask[2], (at_142 & head_ranked.mask[2]) | (at_143 & head_ranked.mask[1])};
    if (head_ranked.empty) begin
      input_entry.flip_this = 3'd0;
      input_entry.flip_next = 2'd0;
    end
  end

  // Fetch the table words.
  // An event that runs over the end of its column needs the next column's word too.
  logic        fetch_ready;
  entry_t      fetch_entry;
  logic [7:0]  fetch_offset;
  logic [51:0] fetch_word;
  logic [51:0] fetch_word_next;
  logic        fetch_single;
  logic        sht_rd_next;
  logic        sht_data_this;
  logic        sht_data_next;

  assign fetch_single = |fetch_entry.flip_next;

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      fetch_valid <= 1'b0;
      fetch_ready <= 1'b0;
      sht_rd_en <= 1'b0;
      sht_rd_next <= 1'b0;
      sht_data_this <= 1'b0;
      sht_data_next <= 1'b0;
    end else begin
      if (input_move) begin
        fetch_valid <= 1'b1;
        fetch_ready <= input_entry.empty;
      end else if (fetch_move) begin
        fetch_valid <= 1'b0;
      end else if (sht_data_this) begin
        fetch_ready <= ~fetch_single;
      end else if (sht_data_next) begin
        fetch_ready <= 1'b1;
      end

      // Issue the table reads
      sht_rd_en <= (input_move & ~input_entry.empty) | (sht_rd_en & ~sht_rd_next & fetch_single);
      sht_rd_next <= sht_rd_en & ~sht_rd_next & fetch_single;
      sht_data_this <= sht_rd_en & ~sht_rd_next;
      sht_data_next <= sht_rd_en & sht_rd_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_move) begin
      fetch_entry <= input_entry;
      fetch_offset <= 8'(input_relative - 10'd144 * 10'(input_step));
      sht_rd_addr <= {input_entry.sub_block, input_step};
    end else if (sht_rd_en & ~sht_rd_next) begin
      sht_rd_addr <= sht_rd_addr + 8'd1;
    end
    if (sht_data_this) begin
      fetch_word <= sht_rd_data;
    end
    if (sht_data_next) begin
      fetch_word_next <= sht_rd_data;
    end
  end

  // Generate runs, one a cycle.
  // An event that runs over the end of its column gets four more from the next column.
  logic        run_valid;
  entry_t      run_entry;
  logic [7:0]  run_offset;
  logic [103:0] run_tables;
  logic [3:0][12:0] run_runs;
  logic [2:0]  run_index;
  logic        run_single;
  logic        run_last;
  logic        run_emit;
  logic        run_free;
  logic        plan_accept;
  logic        finish_space;

  assign run_single = |run_entry.flip_next;
  assign run_last = run_entry.empty | (run_index == {run_single, 2'd3});
  assign run_emit = run_valid & plan_accept & (~run_last | finish_space);
  assign run_free = ~run_valid | (run_emit & run_last);
  assign fetch_move = fetch_valid & fetch_ready & run_free;

  // Take the run's table entry from the low end
  logic [4:0]  run_row;
  logic [7:0]  run_shift;
  logic [8:0]  start_sum;
  logic [7:0]  start_this;
  logic [7:0]  start_next;
  logic [7:0]  run_start_now;

  assign run_row = run_tables[12:8];
  assign run_shift = run_tables[7:0];

  // Reduce the start offset modulo 144
  assign start_sum = {1'b0, run_offset} + {1'b0, run_shift};

  always_comb begin
    if (start_sum >= 9'd288) begin
      start_this = 8'(start_sum - 9'd288);
    end else if (start_sum >= 9'd144) begin
      start_this = 8'(start_sum - 9'd144);
    end else begin
      start_this = start_sum[7:0];
    end
    if (run_shift >= 8'd144) begin
      start_next = run_shift - 8'd144;
    end else begin
      start_next = run_shift;
    end
  end

  assign run_start_now = run_index[2] ? start_next : start_this;

  // Find checks that both columns touch. A check touched twice leaves the
  // weight unchanged, which is counted by inverting the next column's syndrome bit.
  logic [7:0] next_plus;
  logic [7:0] next_minus;
  logic [1:0] run_cancel;

  assign next_plus = (start_next == 8'd143) ? 8'd0 : start_next + 8'd1;
  assign next_minus = (start_next == 8'd0) ? 8'd143 : start_next - 8'd1;

  always_comb begin
    run_cancel = 2'd0;
    for (int e = 0; e < 4; e++) begin
      if (run_row == run_runs[e][12:8]) begin
        if (run_entry.flip_this[0] & (run_runs[e][7:0] == start_next)) run_cancel[0] = 1'b1;
        if (run_entry.flip_this[1] & (run_runs[e][7:0] == next_minus)) run_cancel[0] = 1'b1;
        if (run_entry.flip_this[0] & (run_runs[e][7:0] == next_plus)) run_cancel[1] = 1'b1;
        if (run_entry.flip_this[1] & (run_runs[e][7:0] == start_next)) run_cancel[1] = 1'b1;
      end
    end
  end

  // Assemble the footprint as the entry leaves
  logic [51:0] run_footprint;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      run_footprint[13 * e +: 13] = run_runs[e];
      if (~run_index[2] & (run_index[1:0] == 2'(e))) begin
        run_footprint[13 * e +: 13] = {run_row, start_this};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      run_valid <= 1'b0;
      run_index <= 3'd0;
    end else begin
      if (fetch_move) begin
        run_valid <= 1'b1;
        run_index <= 3'd0;
      end else if (run_emit) begin
        run_index <= run_index + 3'd1;
        if (run_last) begin
          run_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_move) begin
      run_entry <= fetch_entry;
      run_offset <= fetch_offset;
      run_tables <= {fetch_word_next, fetch_word};
    end else if (run_emit) begin
      run_tables <= {13'd0, run_tables[103:13]};
    end
    if (run_emit & ~run_index[2]) begin
      run_runs[run_index[1:0]] <= {run_row, start_this};
    end
  end

  // Plan stage
  logic       plan_valid;
  logic [8:0] plan_base;
  logic [7:0] plan_start;
  logic [2:0] plan_need;
  logic [1:0] plan_cancel;
  logic [2:0] plan_run;
  logic       plan_null;
  logic       plan_last;
  logic       issue_accept;

  assign plan_accept = ~plan_valid | issue_accept;

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      plan_valid <= 1'b0;
    end else if (plan_accept) begin
      plan_valid <= run_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_accept) begin
      plan_base <= {run_row, 3'd0} + {4'd0, run_row};
      plan_start <= run_start_now;
      plan_need <= run_index[2] ? {1'b0, run_entry.flip_next} : 3'b111;
      plan_cancel <= run_index[2] ? run_cancel : 2'd0;
      plan_run <= run_index;
      plan_null <= run_entry.empty;
      plan_last <= run_last;
    end
  end

  function automatic logic [6:0] kind_word(input logic [1:0] kind, input logic [6:0] first, input logic [6:0] after, input logic [6:0] base);
    case (kind)
      2'd0:    return first;
      2'd1:    return after;
      default: return base;
    endcase
  endfunction

  // Find the syndrome words of the run's three checks. Each check lies in the
  // start word, in the word after it, or, for a run that wraps past offset 143,
  // in the first word of the block row. One run never needs more than two of them.
  logic [12:0] check_first;
  logic [6:0]  word_first;
  logic [6:0]  word_after;
  logic [6:0]  word_base;
  logic [5:0]  bit_base;
  logic [2:0][1:0] word_kind;
  logic [2:0][5:0] check_bit;
  logic [1:0]  kind_low;
  logic [1:0]  kind_high;
  logic [6:0]  address_low;
  logic [6:0]  address_high;
  logic [2:0]  take_low;

  assign check_first = {plan_base, 4'd0} + {5'd0, plan_start};
  assign word_first = check_first[12:6];
  assign word_after = word_first + 7'd1;
  assign word_base = plan_base[8:2];
  assign bit_base = {plan_base[1:0], 4'd0};

  always_comb begin
    word_kind[0] = 2'd0;
    check_bit[0] = check_first[5:0];
    if (plan_start == 8'd143) begin
      word_kind[1] = 2'd2;
      check_bit[1] = bit_base;
    end else begin
      word_kind[1] = (check_first[5:0] == 6'd63) ? 2'd1 : 2'd0;
      check_bit[1] = check_first[5:0] + 6'd1;
    end
    if (plan_start >= 8'd142) begin
      word_kind[2] = 2'd2;
      check_bit[2] = bit_base | {5'd0, plan_start[0]};
    end else begin
      word_kind[2] = (check_first[5:0] >= 6'd62) ? 2'd1 : 2'd0;
      check_bit[2] = check_first[5:0] + 6'd2;
    end

    // Read the lowest needed check's word first
    if (plan_need[0]) begin
      kind_low = word_kind[0];
    end else if (plan_need[1]) begin
      kind_low = word_kind[1];
    end else begin
      kind_low = word_kind[2];
    end
    if (plan_need[2]) begin
      kind_high = word_kind[2];
    end else if (plan_need[1]) begin
      kind_high = word_kind[1];
    end else begin
      kind_high = word_kind[0];
    end
    for (int j = 0; j < 3; j++) begin
      take_low[j] = plan_need[j] & (word_kind[j] == kind_low);
    end
  end

  // Place the context in the top address bit
  assign address_low = kind_word(kind_low, word_first, word_after, word_base) ^ {builder_ctx, 6'd0};
  assign address_high = kind_word(kind_high, word_first, word_after, word_base) ^ {builder_ctx, 6'd0};

  // Issue one or two reads a run
  logic            issue_valid;
  logic [6:0]      issue_low;
  logic [6:0]      issue_high;
  logic            issue_two;
  logic            issue_second;
  logic [2:0]      issue_take_low;
  logic [2:0]      issue_take_high;
  logic [2:0][5:0] issue_bit;
  logic [1:0]      issue_cancel;
  logic [2:0]      issue_run;
  logic            issue_null;
  logic            issue_last;
  logic            issue_final;

  assign issue_final = ~issue_two | issue_second;
  assign issue_accept = ~issue_valid | issue_final;

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      issue_valid <= 1'b0;
      issue_second <= 1'b0;
    end else begin
      if (issue_accept) begin
        issue_valid <= plan_valid;
        issue_second <= 1'b0;
      end else begin
        issue_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_accept) begin
      issue_low <= address_low;
      issue_high <= address_high;
      issue_two <= plan_valid & ~plan_null & (kind_low != kind_high);
      issue_take_low <= take_low;
      issue_take_high <= plan_need & ~take_low;
      issue_bit <= check_bit;
      issue_cancel <= plan_cancel;
      issue_run <= plan_run;
      issue_null <= plan_null;
      issue_last <= plan_last;
    end
  end

  // Read stage
  logic            read_valid;
  logic [2:0]      read_take;
  logic [2:0][5:0] read_bit;
  logic [1:0]      read_cancel;
  logic [2:0]      read_run;
  logic            read_last;

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      syn_rd_en <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      syn_rd_en <= issue_valid & ~issue_null;
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    syn_rd_addr <= issue_second ? issue_high : issue_low;
    read_take <= issue_null ? 3'd0 : (issue_second ? issue_take_high : issue_take_low);
    read_bit <= issue_bit;
    read_cancel <= issue_cancel;
    read_run <= issue_run;
    read_last <= issue_last & issue_final;
  end

  // Data stage
  logic            data_valid;
  logic [2:0]      data_take;
  logic [2:0][5:0] data_bit;
  logic [1:0]      data_cancel;
  logic [2:0]      data_run;
  logic            data_last;
  logic [2:0]      data_check;
  logic [3:0][2:0] syndrome_this;
  logic [3:0][1:0] syndrome_next;

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_take <= read_take;
    data_bit <= read_bit;
    data_cancel <= read_cancel;
    data_run <= read_run;
    data_last <= read_last;
  end

  // Pick the checks out of the word
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      data_check[j] = syn_rd_data[data_bit[j]];
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid & ~data_run[2]) begin
      for (int j = 0; j < 3; j++) begin
        if (data_take[j]) begin
          syndrome_this[data_run[1:0]][j] <= data_check[j];
        end
      end
    end
    if (data_valid & data_run[2]) begin
      for (int j = 0; j < 2; j++) begin
        if (data_take[j]) begin
          syndrome_next[data_run[1:0]][j] <= data_check[j] ^ data_cancel[j];
        end
      end
    end
  end

  // Finish queue, oldest first
  finish_t    finish_queue [2];
  logic       queue_write;
  logic       queue_read;
  logic [1:0] queue_count;
  finish_t    finish_head;

  assign finish_space = (queue_count != 2'd2) | wr_pre_valid;
  assign finish_head = finish_queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (run_emit & run_last) begin
        queue_write <= ~queue_write;
      end
      if (wr_pre_valid) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + 2'(run_emit & run_last) - 2'(wr_pre_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (run_emit & run_last) begin
      finish_queue[queue_write] <= '{entry: run_entry, footprint: run_footprint};
    end
  end

  // Announce the write one cycle ahead
  logic data_bank_valid;

  assign data_bank_valid = data_valid & data_last;

  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      wr_pre_valid <= 1'b0;
    end else begin
      wr_pre_valid <= data_bank_valid;
    end
  end

  // Take the entry behind the head when the head finishes in this cycle
  always_ff @(posedge clk) begin
    if (data_bank_valid) begin
      wr_pre_bank <= finish_queue[queue_read ^ wr_pre_valid].entry.sub_block[2:0];
    end
  end

  // Weigh four checks for each flipped bit, less two for each unsatisfied one
  entry_t      head;
  logic [3:0]  ones;
  logic [4:0]  change;
  logic [127:0] record;

  assign head = finish_head.entry;

  always_comb begin
    ones = 4'd0;
    for (int e = 0; e < 4; e++) begin
      for (int j = 0; j < 3; j++) begin
        ones = ones + 4'(syndrome_this[e][j] & head.flip_this[j]);
      end
      for (int j = 0; j < 2; j++) begin
        ones = ones + 4'(syndrome_next[e][j] & head.flip_next[j]);
      end
    end
    change = {3'(head.mask[0]) + 3'(head.mask[1]) + 3'(head.mask[2]), 2'd0} - {ones, 1'b0};
  end

  // Assemble the record
  always_comb begin
    record = '0;
    record[113:104] = {head.rank, head.sub_block};
    record[114] = builder_ctx;
    if (head.empty) begin
      record[15:0] = 16'hFFFF;
    end else begin
      record[15:0] = head.pos;
      record[18:16] = head.event_type;
      record[21:19] = head.mask;
      record[33:22] = head.metric;
      record[38:34] = change;
      record[90:39] = finish_head.footprint;
      record[102:91] = syndrome_this;
      record[103] = |head.flip_next;
    end
  end

  // Write stage
  logic wr_last;

  // Clear the write on an abort too, because the clock stops after that edge and a
  // write left valid would hit the crossbar in every cycle of another report's search.
  always_ff @(posedge clk) begin
    if (!rst_n || front_abort) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      builder_done <= 1'b0;
    end else begin
      wr_valid <= wr_pre_valid;
      wr_last <= wr_pre_valid & head.last;
      builder_done <= done_now;
    end
  end

  assign done_now = wr_valid & wr_last & builder_busy & ~front_abort;

  always_ff @(posedge clk) begin
    if (wr_pre_valid) begin
      wr_bank <= head.sub_block[2:0];
      wr_row <= {builder_ctx, head.rank, head.sub_block[5:3]};
      wr_data <= record;
    end
  end

endmodule
