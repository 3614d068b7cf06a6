// Correlator bank

module correlator_bank (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  front_start,
  input  logic                  front_slot,
  input  logic                  front_abort,
  input  logic [4:0][5:0]       cfg_tap,
  input  logic [7:0][2:0]       cfg_ev_mask,
  input  logic [7:0][2:0]       cfg_ev_sign,
  input  logic [7:0][16:0]      cfg_energy,
  input  logic [3:0]            cfg_metric_shift,
  output logic                  smp_rd_req,
  output logic [5:0]            smp_rd_bank,
  output logic [7:0]            smp_rd_row,
  input  logic                  smp_rd_gnt,
  input  logic                  smp_rd_valid,
  input  logic [63:0]           smp_rd_data,
  input  logic                  dec_bits_valid,
  input  logic [7:0]            dec_bits,
  output logic                  dec_bits_ready,
  input  logic                  ing_wr_valid,
  input  logic                  ing_wr_slot,
  input  logic [12:0]           ing_wr_word,
  output logic                  corr_abort,
  input  logic                  rank_hold,
  output logic                  ev_valid,
  output logic [15:0]           ev_pos,
  output logic [7:0][7:0]       ev_ok,
  output logic [7:0][7:0][11:0] ev_metric,
  output logic                  ev_last
);

  localparam logic [12:0] LAST_WORD = 13'd4607;

  // Read sequencing
  logic        reading;
  logic        all_read;
  logic        slot;
  logic [12:0] word;
  logic [4:0]  bank_offset;
  logic        sub_block_start;
  logic        flush_issue;
  logic        watch;
  logic        watch_slot;
  logic [12:0] watch_words;
  logic        overtaken;
  logic        stop;

  assign sub_block_start = (bank_offset == 5'd0) && (smp_rd_row[1:0] == 2'd0);
  assign smp_rd_req = reading && !all_read && dec_bits_valid && !(sub_block_start && rank_hold);
  assign dec_bits_ready = smp_rd_req && smp_rd_gnt;

  // The flush that ends the last sub-block waits for the ranking like a new sub-block
  assign flush_issue = reading && all_read && !rank_hold;

  // Detect the ingest overtaking the reads
  assign watch = reading || front_start;
  assign watch_slot = front_start ? front_slot : slot;
  assign watch_words = front_start ? 13'd0 : word;
  assign overtaken = watch && ing_wr_valid && (ing_wr_slot == watch_slot) && (ing_wr_word >= watch_words);
  assign stop = overtaken || front_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      all_read <= 1'b0;
      slot <= 1'b0;
      word <= '0;
      bank_offset <= '0;
      smp_rd_bank <= '0;
      smp_rd_row <= '0;
      corr_abort <= 1'b0;
    end else begin
      // Drop an overtake in the abort cycle, since the clock stops after that edge
      // and a pulse left high would abort the next report as it starts.
      corr_abort <= overtaken && !front_abort;
      if (stop) begin
        reading <= 1'b0;
      end else if (front_start) begin
        reading <= 1'b1;
        all_read <= 1'b0;
        slot <= front_slot;
        word <= '0;
        bank_offset <= '0;
        smp_rd_bank <= front_slot ? 6'd18 : 6'd0;
        smp_rd_row <= '0;
      end else if (flush_issue) begin
        reading <= 1'b0;
      end else if (dec_bits_ready) begin
        word <= word + 13'd1;
        if (word == LAST_WORD) begin
          all_read <= 1'b1;
        end
        if (bank_offset == 5'd17) begin
          bank_offset <= '0;
          smp_rd_bank <= slot ? 6'd18 : 6'd0;
          smp_rd_row <= smp_rd_row + 8'd1;
        end else begin
          bank_offset <= bank_offset + 5'd1;
          smp_rd_bank <= smp_rd_bank + 6'd1;
        end
      end
    end
  end

  // Delay the decisions to meet the sample data
  logic [3:0]      read_valid;
  logic [3:0]      read_flush;
  logic [3:0]      read_first;
  logic [3:0][7:0] read_bits;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      read_valid <= '0;
      read_flush <= '0;
    end else begin
      read_valid <= {read_valid[2:0], dec_bits_ready};
      read_flush <= {read_flush[2:0], flush_issue};
    end
    read_first <= {read_first[2:0], word == 13'd0};
    read_bits <= {read_bits[2:0], dec_bits};
  end

  // Residual
  logic [3:0]             bits_before;
  logic [7:0][9:0]        residual;
  logic [7:0][9:0]        e1;
  logic [7:0]             a1;
  logic                   valid1;
  logic                   first1;
  logic                   flush1;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic signed [9:0] sum;
      sum = 10'(signed'(smp_rd_data[8 * q +: 8]));
      for (int i = 0; i < 5; i++) begin
        logic bit_value;
        logic present;
        if (q >= i) begin
          bit_value = read_bits[3][q - i];
          present = 1'b1;
        end else begin
          bit_value = bits_before[4 + q - i];
          present = !read_first[3];
        end
        if (present) begin
          if (bit_value) begin
            sum = sum - 10'(signed'(cfg_tap[i]));
          end else begin
            sum = sum + 10'(signed'(cfg_tap[i]));
          end
        end
      end
      residual[q] = sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= read_valid[3] || read_flush[3];
    end
    if (read_valid[3]) begin
      bits_before <= read_bits[3][7:4];
    end
    first1 <= read_first[3];
    flush1 <= read_flush[3];

    // Flush with zero residual so the last group leaves the window
    if (read_flush[3]) begin
      e1 <= '0;
      a1 <= '0;
    end else begin
      e1 <= residual;
      a1 <= read_bits[3];
    end
  end

  // Matched filter, partial sums by tap halves
  logic [5:0][9:0]        e_before;
  logic [7:0]             a_before;
  logic [13:0][9:0]       e_window;
  logic [7:0][15:0]       low_sum;
  logic [7:0][14:0]       high_sum;
  logic [7:0][15:0]       low2;
  logic [7:0][14:0]       high2;
  logic [9:0]             a2;
  logic                   valid2;
  logic                   first2;
  logic                   flush2;

  assign e_window = {e1, e_before};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [15:0] low;
      logic signed [14:0] high;
      low = '0;
      high = '0;
      for (int i = 0; i < 5; i++) begin
        logic signed [15:0] sample_low;
        logic signed [14:0] sample_high;
        logic signed [15:0] tap_low;
        logic signed [14:0] tap_high;
        sample_low = 16'(signed'(e_window[j + i]));
        sample_high = 15'(signed'(e_window[j + i]));
        tap_low = 16'(cfg_tap[i][2:0]);
        tap_high = 15'(signed'(cfg_tap[i][5:3]));
        low = low + sample_low * tap_low;
        high = high + sample_high * tap_high;
      end
      low_sum[j] = low;
      high_sum[j] = high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
    if (valid1) begin
      e_before <= e1[7:2];
      a_before <= a1;
    end
    low2 <= low_sum;
    high2 <= high_sum;
    a2 <= {a1[1:0], a_before};
    first2 <= first1;
    flush2 <= flush1;
  end

  // Matched filter output with the decision sign applied
  logic [7:0][16:0]       signed_c;
  logic [7:0][16:0]       d3;
  logic [9:0]             a3;
  logic                   valid3;
  logic                   first3;
  logic                   flush3;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [16:0] c;
      c = 17'(signed'(low2[j])) + (17'(signed'(high2[j])) <<< 3);
      signed_c[j] = a2[2 + j] ? -c : c;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
    d3 <= signed_c;
    a3 <= a2;
    first3 <= first2;
    flush3 <= flush2;
  end

  // Sums of up to three flipped bits
  logic [1:0][16:0]       d_before;
  logic [9:0][16:0]       d_window;
  logic [7:0][3:0][18:0]  flip_sum;
  logic [7:0][3:0][18:0]  sums4;
  logic [9:0]             a4;
  logic                   valid4;
  logic                   last4;

  assign d_window = {d3, d_before};

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic signed [18:0] d0;
      logic signed [18:0] d1;
      logic signed [18:0] d2;
      d0 = 19'(signed'(d_window[q]));
      d1 = 19'(signed'(d_window[q + 1]));
      d2 = 19'(signed'(d_window[q + 2]));
      flip_sum[q][0] = d0;
      flip_sum[q][1] = d0 + d1;
      flip_sum[q][2] = d0 + d2;
      flip_sum[q][3] = d0 + d1 + d2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3 && !first3;
    end
    if (valid3) begin
      d_before <= d3[7:6];
    end
    sums4 <= flip_sum;
    a4 <= a3;
    last4 <= flush3;
  end

  // Event metrics and validity
  logic [7:0][7:0]        event_ok;
  logic [7:0][7:0][11:0]  event_metric;
  logic [12:0]            group;
  logic [19:0]            overflow_bits;

  // Detect saturation before the shift, on the bits above the kept twelve
  assign overflow_bits = 20'hfffff << (5'd11 + 5'(cfg_metric_shift));

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int t = 0; t < 8; t++) begin
        logic [2:0]         mask;
        logic [2:0]         match;
        logic               in_range;
        logic signed [19:0] metric_full;
        logic [19:0]        beyond_sign;
        logic [11:0]        kept;
        mask = cfg_ev_mask[t];
        match = a4[q +: 3] ^ cfg_ev_sign[t];
        in_range = !(last4 && ((q == 6 && mask[2]) || (q == 7 && mask[2:1] != 2'b00)));
        event_ok[q][t] = mask[0] && in_range && !(mask[1] && (match[1] != match[0])) && !(mask[2] && (match[2] != match[0]));
        metric_full = 20'(signed'(sums4[q][mask[2:1]])) - 20'(cfg_energy[t]);
        beyond_sign = metric_full ^ {20{metric_full[19]}};
        kept = 12'({{7{metric_full[19]}}, metric_full} >> cfg_metric_shift);
        if ((beyond_sign & overflow_bits) != 20'd0) begin
          event_metric[q][t] = {metric_full[19], {11{!metric_full[19]}}};
        end else begin
          event_metric[q][t] = kept;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      ev_valid <= 1'b0;
      ev_last <= 1'b0;
    end else begin
      ev_valid <= valid4;
      ev_last <= valid4 && last4;
    end
    if (!rst_n || front_start) begin
      group <= '0;
      ev_pos <= '0;
    end else if (valid4) begin
      group <= group + 13'd1;
      ev_pos <= {group, 3'b000};
    end
    ev_ok <= event_ok;
    ev_metric <= event_metric;
  end

  // Sample data arrives exactly four cycles after its grant
  always_ff @(posedge clk) begin
    if (rst_n && read_valid[3]) begin
      assert (smp_rd_valid) else $error("sample data missing");
    end
  end

endmodule
