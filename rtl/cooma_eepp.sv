// Cooma-EEPP top level

module cooma_eepp #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [63:0] det_data,
  input  logic [7:0]  det_sector,
  input  logic        det_first,
  input  logic        det_last,
  input  logic        det_valid,
  output logic        det_ready,

  input  logic [15:0] dec_in_data,
  input  logic        dec_in_first,
  input  logic        dec_in_last,
  input  logic        dec_in_valid,
  output logic        dec_in_ready,

  output logic [31:0] dec_out_data,
  output logic        dec_out_last,
  output logic        dec_out_valid,
  input  logic        dec_out_ready,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Stop a lane count outside 4 to 8, added after freeze for design review, case 14
  if (LANES < 4 || LANES > 8) begin : g_lane_range
    $fatal(1, "LANES = %0d is outside the supported range of 4 to 8", LANES);
  end

  // Resets
  logic main_rst_n;
  logic ring_side_rst_n;

  reset_sync u_main_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (main_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_side_rst_n)
  );

  // Configuration in use
  logic             cfg_valid;
  logic [4:0][5:0]  cfg_tap;
  logic [7:0][2:0]  cfg_ev_mask;
  logic [7:0][2:0]  cfg_ev_sign;
  logic [7:0][16:0] cfg_energy;
  logic [3:0]       cfg_metric_shift;
  logic [11:0]      cfg_pair_threshold;
  logic [11:0]      cfg_triple_threshold;
  logic [10:0]      cfg_pair_pool;
  logic [10:0]      cfg_triple_pool;

  // Report control
  logic            idle;
  logic            front_active;
  logic            search_active;
  logic            front_start;
  logic            front_slot;
  logic            front_ctx;
  logic            front_abort;
  logic            corr_abort;
  logic            builder_busy;
  logic            builder_done;
  logic            builder_ctx;
  logic            search_start;
  logic            search_ctx;
  logic [11:0]     search_w;
  logic            search_done;
  logic            rx_res_valid;
  logic            rx_res_ctx;
  logic [1:0]      rx_res_status;
  logic [1:0][7:0] ctx_sector;
  logic            flip_sent;
  logic            flip_ctx;
  logic            flip_pending;
  logic [15:0]     reports_sent;
  logic [16:0]     last_tested;

  // Gated clocks
  logic corr_enable;
  logic search_enable;
  logic flip_enable;
  logic xbar_enable;
  logic corr_clk;
  logic rank_clk;
  logic build_clk;
  logic xbar_clk;
  logic lane_clk;
  logic sched_clk;
  logic flip_clk;

  // Keep every gate open in reset, because the units behind them reset synchronously
  assign corr_enable = front_active | front_start | front_abort | ~main_rst_n;
  assign search_enable = search_active | search_start | ~main_rst_n;
  assign xbar_enable = corr_enable | search_enable;
  assign flip_enable = flip_pending | search_done | rx_res_valid | ~main_rst_n;

  clock_gate u_corr_gate (
    .clk     (clk),
    .enable  (corr_enable),
    .test_en (scan_en),
    .gclk    (corr_clk)
  );

  clock_gate u_rank_gate (
    .clk     (clk),
    .enable  (corr_enable),
    .test_en (scan_en),
    .gclk    (rank_clk)
  );

  clock_gate u_build_gate (
    .clk     (clk),
    .enable  (corr_enable),
    .test_en (scan_en),
    .gclk    (build_clk)
  );

  clock_gate u_xbar_gate (
    .clk     (clk),
    .enable  (xbar_enable),
    .test_en (scan_en),
    .gclk    (xbar_clk)
  );

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (search_enable),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  clock_gate u_sched_gate (
    .clk     (clk),
    .enable  (search_enable),
    .test_en (scan_en),
    .gclk    (sched_clk)
  );

  clock_gate u_flip_gate (
    .clk     (clk),
    .enable  (flip_enable),
    .test_en (scan_en),
    .gclk    (flip_clk)
  );

  // Sample ingest and banks
  logic            ingest_ready;
  logic            ing_wr_valid;
  logic            ing_wr_slot;
  logic [12:0]     ing_wr_word;
  logic [63:0]     ing_wr_data;
  logic [5:0]      ing_wr_bank;
  logic [7:0]      ing_wr_row;
  logic [1:0]      slot_held;
  logic [1:0][7:0] slot_sector;
  logic            smp_rd_req;
  logic [5:0]      smp_rd_bank;
  logic [7:0]      smp_rd_row;
  logic            smp_rd_gnt;
  logic            smp_rd_valid;
  logic [63:0]     smp_rd_data;

  sample_ingest u_ingest (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .det_data     (det_data),
    .det_sector   (det_sector),
    .det_first    (det_first),
    .det_last     (det_last),
    .det_valid    (det_valid),
    .det_ready    (ingest_ready),
    .ing_wr_valid (ing_wr_valid),
    .ing_wr_slot  (ing_wr_slot),
    .ing_wr_word  (ing_wr_word),
    .ing_wr_data  (ing_wr_data),
    .ing_wr_bank  (ing_wr_bank),
    .ing_wr_row   (ing_wr_row),
    .slot_held    (slot_held),
    .slot_sector  (slot_sector)
  );

  sample_banks u_samples (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .test_en      (scan_en),
    .ing_wr_valid (ing_wr_valid),
    .ing_wr_bank  (ing_wr_bank),
    .ing_wr_row   (ing_wr_row),
    .ing_wr_data  (ing_wr_data),
    .smp_rd_req   (smp_rd_req),
    .smp_rd_bank  (smp_rd_bank),
    .smp_rd_row   (smp_rd_row),
    .smp_rd_gnt   (smp_rd_gnt),
    .smp_rd_valid (smp_rd_valid),
    .smp_rd_data  (smp_rd_data)
  );

  // Decoder input and report contexts
  logic        rx_ready;
  logic        syn_wr_valid;
  logic [6:0]  syn_wr_addr;
  logic [63:0] syn_wr_data;
  logic        dec_bits_valid;
  logic [7:0]  dec_bits;
  logic        dec_bits_ready;

  decoder_rx u_rx (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .dec_in_data    (dec_in_data),
    .dec_in_first   (dec_in_first),
    .dec_in_last    (dec_in_last),
    .dec_in_valid   (dec_in_valid),
    .dec_in_ready   (rx_ready),
    .cfg_valid      (cfg_valid),
    .slot_held      (slot_held),
    .slot_sector    (slot_sector),
    .syn_wr_valid   (syn_wr_valid),
    .syn_wr_addr    (syn_wr_addr),
    .syn_wr_data    (syn_wr_data),
    .front_start    (front_start),
    .front_slot     (front_slot),
    .front_ctx      (front_ctx),
    .front_abort    (front_abort),
    .dec_bits_valid (dec_bits_valid),
    .dec_bits       (dec_bits),
    .dec_bits_ready (dec_bits_ready),
    .corr_abort     (corr_abort),
    .builder_done   (builder_done),
    .builder_ctx    (builder_ctx),
    .search_start   (search_start),
    .search_ctx     (search_ctx),
    .search_w       (search_w),
    .search_done    (search_done),
    .rx_res_valid   (rx_res_valid),
    .rx_res_ctx     (rx_res_ctx),
    .rx_res_status  (rx_res_status),
    .ctx_sector     (ctx_sector),
    .flip_sent      (flip_sent),
    .flip_ctx       (flip_ctx),
    .idle           (idle),
    .front_active   (front_active),
    .search_active  (search_active)
  );

  // Correlator and ranking
  logic                   rank_hold;
  logic                   ev_valid;
  logic [15:0]            ev_pos;
  logic [7:0][7:0]        ev_ok;
  logic [7:0][7:0][11:0]  ev_metric;
  logic                   ev_last;
  logic                   rk_valid;
  logic                   rk_ready;
  logic [5:0]             rk_sub_block;
  logic [3:0]             rk_rank;
  logic [15:0]            rk_pos;
  logic [2:0]             rk_type;
  logic [2:0]             rk_mask;
  logic [11:0]            rk_metric;
  logic                   rk_empty;
  logic                   rk_last;

  correlator_bank u_correlator (
    .clk              (corr_clk),
    .rst_n            (main_rst_n),
    .front_start      (front_start),
    .front_slot       (front_slot),
    .front_abort      (front_abort),
    .cfg_tap          (cfg_tap),
    .cfg_ev_mask      (cfg_ev_mask),
    .cfg_ev_sign      (cfg_ev_sign),
    .cfg_energy       (cfg_energy),
    .cfg_metric_shift (cfg_metric_shift),
    .smp_rd_req       (smp_rd_req),
    .smp_rd_bank      (smp_rd_bank),
    .smp_rd_row       (smp_rd_row),
    .smp_rd_gnt       (smp_rd_gnt),
    .smp_rd_valid     (smp_rd_valid),
    .smp_rd_data      (smp_rd_data),
    .dec_bits_valid   (dec_bits_valid),
    .dec_bits         (dec_bits),
    .dec_bits_ready   (dec_bits_ready),
    .ing_wr_valid     (ing_wr_valid),
    .ing_wr_slot      (ing_wr_slot),
    .ing_wr_word      (ing_wr_word),
    .corr_abort       (corr_abort),
    .rank_hold        (rank_hold),
    .ev_valid         (ev_valid),
    .ev_pos           (ev_pos),
    .ev_ok            (ev_ok),
    .ev_metric        (ev_metric),
    .ev_last          (ev_last)
  );

  event_ranking u_ranking (
    .clk          (rank_clk),
    .rst_n        (main_rst_n),
    .front_abort  (front_abort),
    .ev_valid     (ev_valid),
    .ev_pos       (ev_pos),
    .ev_ok        (ev_ok),
    .ev_metric    (ev_metric),
    .ev_last      (ev_last),
    .cfg_ev_mask  (cfg_ev_mask),
    .rank_hold    (rank_hold),
    .rk_valid     (rk_valid),
    .rk_ready     (rk_ready),
    .rk_sub_block (rk_sub_block),
    .rk_rank      (rk_rank),
    .rk_pos       (rk_pos),
    .rk_type      (rk_type),
    .rk_mask      (rk_mask),
    .rk_metric    (rk_metric),
    .rk_empty     (rk_empty),
    .rk_last      (rk_last)
  );

  // Record builder with the syndrome map and the shift table
  logic         syn_rd_en;
  logic [6:0]   syn_rd_addr;
  logic [63:0]  syn_rd_data;
  logic         sht_rd_en;
  logic [7:0]   sht_rd_addr;
  logic [63:0]  sht_rd_word;
  logic         sht_wr_valid;
  logic [7:0]   sht_wr_addr;
  logic [51:0]  sht_wr_data;
  logic         wr_pre_valid;
  logic [2:0]   wr_pre_bank;
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_row;
  logic [127:0] wr_data;

  record_builder u_builder (
    .clk          (build_clk),
    .rst_n        (main_rst_n),
    .front_start  (front_start),
    .front_ctx    (front_ctx),
    .front_abort  (front_abort),
    .rk_valid     (rk_valid),
    .rk_ready     (rk_ready),
    .rk_sub_block (rk_sub_block),
    .rk_rank      (rk_rank),
    .rk_pos       (rk_pos),
    .rk_type      (rk_type),
    .rk_mask      (rk_mask),
    .rk_metric    (rk_metric),
    .rk_empty     (rk_empty),
    .rk_last      (rk_last),
    .syn_rd_en    (syn_rd_en),
    .syn_rd_addr  (syn_rd_addr),
    .syn_rd_data  (syn_rd_data),
    .sht_rd_en    (sht_rd_en),
    .sht_rd_addr  (sht_rd_addr),
    .sht_rd_data  (sht_rd_word[51:0]),
    .wr_pre_valid (wr_pre_valid),
    .wr_pre_bank  (wr_pre_bank),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .builder_busy (builder_busy),
    .builder_done (builder_done),
    .builder_ctx  (builder_ctx)
  );

  // Share the syndrome map port, since rx writes and builder reads never meet
  sram_128x64 u_syndrome_map (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (syn_wr_valid | syn_rd_en),
    .we      (syn_wr_valid),
    .addr    (syn_wr_valid ? syn_wr_addr : syn_rd_addr),
    .wdata   (syn_wr_data),
    .rdata   (syn_rd_data)
  );

  // Share the shift table port, since table writes wait for an idle builder
  sram_256x64 u_shift_table (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (sht_wr_valid | sht_rd_en),
    .we      (sht_wr_valid),
    .addr    (sht_wr_valid ? sht_wr_addr : sht_rd_addr),
    .wdata   ({12'd0, sht_wr_data}),
    .rdata   (sht_rd_word)
  );

  // Search
  logic [2:0]                  phase;
  logic                        stop;
  logic                        run_ctx;
  logic [11:0]                 run_w;
  logic [LANES-1:0]            job_valid;
  logic [LANES-1:0]            job_ready;
  logic [1:0]                  job_kind;
  logic [9:0]                  job_i;
  logic [9:0]                  job_j;
  logic [9:0]                  job_first;
  logic [9:0]                  job_last;
  logic [LANES-1:0]            req_valid;
  logic [LANES-1:0][7:0]       req_row;
  logic [LANES-1:0][127:0]     ret_data;
  logic [LANES-1:0]            res_valid;
  logic [LANES-1:0]            res_ok;
  logic [LANES-1:0][12:0]      res_weight;
  logic [LANES-1:0][13:0]      res_metric;
  logic [LANES-1:0][31:0]      res_key;
  logic [LANES-1:0][1:0]       res_count;
  logic [LANES-1:0][2:0][15:0] res_pos;
  logic [LANES-1:0][2:0][2:0]  res_mask;
  logic [LANES-1:0]            lane_empty;
  logic [1:0]                  done_status;
  logic [11:0]                 done_weight;
  logic [1:0]                  done_count;
  logic [2:0][15:0]            done_pos;
  logic [2:0][2:0]             done_mask;

  candidate_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk       (xbar_clk),
    .rst_n     (main_rst_n),
    .phase     (phase),
    .req_valid (req_valid),
    .req_row   (req_row),
    .wr_valid  (wr_valid),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .ret_data  (ret_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tester_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (lane_clk),
      .rst_n        (main_rst_n),
      .phase        (phase),
      .search_ctx   (run_ctx),
      .search_w     (run_w),
      .stop         (stop),
      .job_valid    (job_valid[lane]),
      .job_ready    (job_ready[lane]),
      .job_kind     (job_kind),
      .job_i        (job_i),
      .job_j        (job_j),
      .job_first    (job_first),
      .job_last     (job_last),
      .wr_pre_valid (wr_pre_valid),
      .wr_pre_bank  (wr_pre_bank),
      .req_valid    (req_valid[lane]),
      .req_row      (req_row[lane]),
      .ret_data     (ret_data[lane]),
      .res_valid    (res_valid[lane]),
      .res_ok       (res_ok[lane]),
      .res_weight   (res_weight[lane]),
      .res_metric   (res_metric[lane]),
      .res_key      (res_key[lane]),
      .res_count    (res_count[lane]),
      .res_pos      (res_pos[lane]),
      .res_mask     (res_mask[lane]),
      .lane_empty   (lane_empty[lane])
    );
  end

  search_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                  (sched_clk),
    .rst_n                (main_rst_n),
    .search_start         (search_start),
    .search_ctx           (search_ctx),
    .search_w             (search_w),
    .cfg_pair_threshold   (cfg_pair_threshold),
    .cfg_triple_threshold (cfg_triple_threshold),
    .cfg_pair_pool        (cfg_pair_pool),
    .cfg_triple_pool      (cfg_triple_pool),
    .phase                (phase),
    .stop                 (stop),
    .reg_ctx              (run_ctx),
    .reg_w                (run_w),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_kind             (job_kind),
    .job_i                (job_i),
    .job_j                (job_j),
    .job_first            (job_first),
    .job_last             (job_last),
    .res_valid            (res_valid),
    .res_ok               (res_ok),
    .res_weight           (res_weight),
    .res_metric           (res_metric),
    .res_key              (res_key),
    .res_count            (res_count),
    .res_pos              (res_pos),
    .res_mask             (res_mask),
    .lane_empty           (lane_empty),
    .search_done          (search_done),
    .done_status          (done_status),
    .done_weight          (done_weight),
    .done_count           (done_count),
    .done_pos             (done_pos),
    .done_mask            (done_mask),
    .last_tested          (last_tested)
  );

  // Flip output
  logic [31:0] flip_data;
  logic        flip_last;
  logic        flip_valid;

  flip_tx u_flip (
    .clk           (flip_clk),
    .rst_n         (main_rst_n),
    .search_done   (search_done),
    .search_ctx    (run_ctx),
    .search_w      (run_w),
    .done_status   (done_status),
    .done_weight   (done_weight),
    .done_count    (done_count),
    .done_pos      (done_pos),
    .done_mask     (done_mask),
    .rx_res_valid  (rx_res_valid),
    .rx_res_ctx    (rx_res_ctx),
    .rx_res_status (rx_res_status),
    .ctx_sector    (ctx_sector),
    .dec_out_data  (flip_data),
    .dec_out_last  (flip_last),
    .dec_out_valid (flip_valid),
    .dec_out_ready (dec_out_ready),
    .flip_sent     (flip_sent),
    .flip_ctx      (flip_ctx),
    .reports_sent  (reports_sent),
    .flip_pending  (flip_pending)
  );

  // Configuration ring and its crossing
  logic [7:0]   ring_node_out;
  logic         cfg_req;
  logic         cfg_ack;
  logic [263:0] cfg_shadow;
  logic         reload_req;
  logic         sht_req;
  logic         sht_ack;
  logic [7:0]   sht_addr;
  logic [51:0]  sht_data;
  logic         stat_req;
  logic         stat_ack;
  logic [32:0]  stat_data;

  config_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_side_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_node_out),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_shadow (cfg_shadow),
    .reload_req (reload_req),
    .sht_req    (sht_req),
    .sht_ack    (sht_ack),
    .sht_addr   (sht_addr),
    .sht_data   (sht_data),
    .stat_req   (stat_req),
    .stat_ack   (stat_ack),
    .stat_data  (stat_data)
  );

  config_sync u_config (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .cfg_req              (cfg_req),
    .cfg_ack              (cfg_ack),
    .cfg_shadow           (cfg_shadow),
    .reload_req           (reload_req),
    .sht_req              (sht_req),
    .sht_ack              (sht_ack),
    .sht_addr             (sht_addr),
    .sht_data             (sht_data),
    .stat_req             (stat_req),
    .stat_ack             (stat_ack),
    .stat_data            (stat_data),
    .idle                 (idle),
    .builder_busy         (builder_busy),
    .sht_wr_valid         (sht_wr_valid),
    .sht_wr_addr          (sht_wr_addr),
    .sht_wr_data          (sht_wr_data),
    .reports_sent         (reports_sent),
    .last_tested          (last_tested),
    .cfg_valid            (cfg_valid),
    .cfg_tap              (cfg_tap),
    .cfg_ev_mask          (cfg_ev_mask),
    .cfg_ev_sign          (cfg_ev_sign),
    .cfg_energy           (cfg_energy),
    .cfg_metric_shift     (cfg_metric_shift),
    .cfg_pair_threshold   (cfg_pair_threshold),
    .cfg_triple_threshold (cfg_triple_threshold),
    .cfg_pair_pool        (cfg_pair_pool),
    .cfg_triple_pool      (cfg_triple_pool)
  );

  // Hold handshake outputs inactive from the first instant of a reset
  assign det_ready = ingest_ready & main_rst_n;
  assign dec_in_ready = rx_ready & main_rst_n;
  assign dec_out_valid = flip_valid & main_rst_n;
  assign dec_out_data = flip_data;
  assign dec_out_last = flip_last;
  assign ring_out = ring_node_out & {8{ring_side_rst_n}};

  // Tie the scan outputs until the chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
