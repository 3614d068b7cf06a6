// Flip list output

module flip_tx (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 search_done,
  input  logic                 search_ctx,
  input  logic [11:0]          search_w,
  input  logic [1:0]           done_status,
  input  logic [11:0]          done_weight,
  input  logic [1:0]           done_count,
  input  logic [2:0][15:0]     done_pos,
  input  logic [2:0][2:0]      done_mask,
  input  logic                 rx_res_valid,
  input  logic                 rx_res_ctx,
  input  logic [1:0]           rx_res_status,
  input  logic [1:0][7:0]      ctx_sector,
  output logic [31:0]          dec_out_data,
  output logic                 dec_out_last,
  output logic                 dec_out_valid,
  input  logic                 dec_out_ready,
  output logic                 flip_sent,
  output logic                 flip_ctx,
  output logic [15:0]          reports_sent,
  output logic                 flip_pending
);

  localparam int SLOTS = 9;

  // Result of each context
  logic [1:0]            held;
  logic [1:0][1:0]       held_status;
  logic [1:0][11:0]      held_weight;
  logic [1:0][1:0]       held_count;
  logic [1:0]            held_no_gain;
  logic [1:0][2:0][15:0] held_pos;
  logic [1:0][2:0][2:0]  held_mask;
  logic                  send_ctx;
  logic                  sending;
  logic                  last_taken;

  assign last_taken = dec_out_valid && dec_out_ready && dec_out_last;

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      if (!rst_n) begin
        held[ctx] <= 1'b0;
      end else if (search_done && search_ctx == 1'(ctx)) begin
        held[ctx] <= 1'b1;
      end else if (rx_res_valid && rx_res_ctx == 1'(ctx)) begin
        held[ctx] <= 1'b1;
      end else if (last_taken && send_ctx == 1'(ctx)) begin
        held[ctx] <= 1'b0;
      end
    end
  end

  // Results without a search carry no flips and weight 0
  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      if (search_done && search_ctx == 1'(ctx)) begin
        held_status[ctx] <= done_status;
        held_weight[ctx] <= done_weight;
        held_count[ctx] <= done_count;
        held_no_gain[ctx] <= done_status == 2'd1 && done_weight >= search_w;
        held_pos[ctx] <= done_pos;
        held_mask[ctx] <= done_mask;
      end else if (rx_res_valid && rx_res_ctx == 1'(ctx)) begin
        held_status[ctx] <= rx_res_status;
        held_weight[ctx] <= '0;
        held_count[ctx] <= '0;
        held_no_gain[ctx] <= 1'b0;
      end
    end
  end

  // List the flipped bits of the context to send
  logic [SLOTS-1:0]       flip_bit;
  logic [SLOTS-1:0][15:0] flip_pos;
  logic [SLOTS-1:0][3:0]  flip_rank;
  logic [3:0]             flip_total;

  always_comb begin
    for (int event_index = 0; event_index < 3; event_index++) begin
      for (int offset = 0; offset < 3; offset++) begin
        flip_bit[3 * event_index + offset] = 2'(event_index) < held_count[send_ctx] && held_mask[send_ctx][event_index][offset];
        flip_pos[3 * event_index + offset] = held_pos[send_ctx][event_index] + 16'(offset);
      end
    end
  end

  always_comb begin
    flip_total = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      flip_rank[slot] = flip_total;
      flip_total = flip_total + 4'(flip_bit[slot]);
    end
  end

  // Pack the positions in order and pad the rest with all ones
  logic [SLOTS-1:0][15:0] packed_pos;

  always_comb begin
    for (int place = 0; place < SLOTS; place++) begin
      packed_pos[place] = {16{flip_total <= 4'(place)}};
      for (int slot = place; slot < SLOTS; slot++) begin
        if (flip_bit[slot] && flip_rank[slot] == 4'(place)) begin
          packed_pos[place] = packed_pos[place] | flip_pos[slot];
        end
      end
    end
  end

  // A best-effort list that lowers no weight is sent as its header alone, with no flipped bits
  logic [3:0] flips_sent;

  assign flips_sent = held_no_gain[send_ctx] ? 4'd0 : flip_total;

  // Header beat
  logic [31:0] header;

  assign header = {3'b0, held_no_gain[send_ctx], held_count[send_ctx], held_weight[send_ctx], flips_sent, held_status[send_ctx], ctx_sector[send_ctx]};

  // Output beats
  logic                   advance;
  logic                   start;
  logic [2:0]             beats_left;
  logic [SLOTS-1:0][15:0] queue;

  assign advance = !dec_out_valid || dec_out_ready;
  assign start = !sending && held[send_ctx];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_out_valid <= 1'b0;
      dec_out_last <= 1'b0;
      beats_left <= '0;
    end else if (advance) begin
      if (sending && beats_left != '0) begin
        dec_out_valid <= 1'b1;
        dec_out_last <= beats_left == 3'd1;
        beats_left <= beats_left - 3'd1;
      end else if (start) begin
        dec_out_valid <= 1'b1;
        dec_out_last <= flips_sent == '0;
        beats_left <= 3'((flips_sent + 4'd1) >> 1);
      end else begin
        dec_out_valid <= 1'b0;
        dec_out_last <= 1'b0;
      end
    end
  end

  // Two positions a beat, the first in the low half
  always_ff @(posedge clk) begin
    if (advance) begin
      if (sending && beats_left != '0) begin
        dec_out_data <= {queue[1], queue[0]};
        queue <= {32'hFFFF_FFFF, queue[SLOTS-1:2]};
      end else if (start) begin
        dec_out_data <= header;
        queue <= packed_pos;
      end
    end
  end

  // Send the contexts in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_ctx <= 1'b0;
    end else if (last_taken) begin
      sending <= 1'b0;
      send_ctx <= !send_ctx;
    end else if (advance && start) begin
      sending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_sent <= 1'b0;
      flip_ctx <= 1'b0;
      reports_sent <= '0;
    end else begin
      flip_sent <= last_taken;
      if (last_taken) begin
        flip_ctx <= send_ctx;
        reports_sent <= reports_sent + 16'd1;
      end
    end
  end

  // Keep the clock running until the sent pulse has ended
  assign flip_pending = held != '0 || sending || flip_sent;

  // Check that a context is not loaded twice before it is sent
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(search_done && held[search_ctx]))
        else $error("search result for a context already held");
      assert (!(rx_res_valid && held[rx_res_ctx]))
        else $error("result for a context already held");
      assert (!(search_done && rx_res_valid && search_ctx == rx_res_ctx))
        else $error("two results for one context in one cycle");
    end
  end

endmodule
