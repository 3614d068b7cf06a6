// Configuration crossing

module config_sync (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_req,
  output logic             cfg_ack,
  input  logic [263:0]     cfg_shadow,
  output logic             reload_req,
  input  logic             sht_req,
  output logic             sht_ack,
  input  logic [7:0]       sht_addr,
  input  logic [51:0]      sht_data,
  output logic             stat_req,
  input  logic             stat_ack,
  output logic [32:0]      stat_data,
  input  logic             idle,
  input  logic             builder_busy,
  output logic             sht_wr_valid,
  output logic [7:0]       sht_wr_addr,
  output logic [51:0]      sht_wr_data,
  input  logic [15:0]      reports_sent,
  input  logic [16:0]      last_tested,
  output logic             cfg_valid,
  output logic [4:0][5:0]  cfg_tap,
  output logic [7:0][2:0]  cfg_ev_mask,
  output logic [7:0][2:0]  cfg_ev_sign,
  output logic [7:0][16:0] cfg_energy,
  output logic [3:0]       cfg_metric_shift,
  output logic [11:0]      cfg_pair_threshold,
  output logic [11:0]      cfg_triple_threshold,
  output logic [10:0]      cfg_pair_pool,
  output logic [10:0]      cfg_triple_pool
);

  // Register reset values in shadow order
  localparam logic [263:0] CONFIG_RESET = {11'd48, 11'd192, 12'd24, 12'd1, 4'd0, 136'd0, 24'd0, 24'd0, 30'd0};

  // Request synchronizers
  logic cfg_req_sync;
  logic sht_req_sync;
  logic stat_ack_sync;

  sync_cell cfg_req_cell (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  sync_cell sht_req_cell (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sht_req),
    .q     (sht_req_sync)
  );

  sync_cell stat_ack_cell (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_ack),
    .q     (stat_ack_sync)
  );

  // Take the shadow on a rising request
  logic         cfg_capture;
  logic         staged;
  logic         apply;
  logic [263:0] staging;
  logic [263:0] in_use;

  assign cfg_capture = cfg_req_sync & ~cfg_ack;
  assign apply = staged & idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      reload_req <= 1'b1;
      staged <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_capture) begin
        reload_req <= 1'b0;
      end
      staged <= cfg_capture | (staged & ~apply);
      if (apply) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      staging <= cfg_shadow;
    end
  end

  // Move staging into use between reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= CONFIG_RESET;
    end else if (apply) begin
      in_use <= staging;
    end
  end

  // Unpack the configuration
  assign cfg_tap = in_use[29:0];
  assign cfg_energy = in_use[213:78];
  assign cfg_metric_shift = in_use[217:214];
  assign cfg_pair_threshold = in_use[229:218];
  assign cfg_triple_threshold = in_use[241:230];
  assign cfg_pair_pool = in_use[252:242];
  assign cfg_triple_pool = in_use[263:253];

  always_comb begin
    for (int event_number = 0; event_number < 8; event_number++) begin
      cfg_ev_mask[event_number] = in_use[30 + 6 * event_number +: 3];
      cfg_ev_sign[event_number] = in_use[33 + 6 * event_number +: 3];
    end
  end

  // Write the shift table between builds
  logic sht_seen;
  logic sht_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sht_seen <= 1'b0;
      sht_pending <= 1'b0;
      sht_wr_valid <= 1'b0;
      sht_ack <= 1'b0;
    end else begin
      sht_seen <= sht_req_sync;
      sht_pending <= (sht_req_sync & ~sht_seen) | (sht_pending & builder_busy);
      sht_wr_valid <= sht_pending & ~builder_busy;
      sht_ack <= sht_wr_valid | (sht_ack & sht_req_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (sht_req_sync & ~sht_seen) begin
      sht_wr_addr <= sht_addr;
      sht_wr_data <= sht_data;
    end
  end

  // Send status when it changes.
  // Hold the first transfer until a configuration copy has arrived, because the
  // acknowledge synchronizer reads zero for two cycles after reset whatever the ring drives.
  logic [32:0] status_now;
  logic        stat_force;
  logic        stat_start;

  assign status_now = {last_tested, reports_sent};
  assign stat_start = ~stat_req & ~stat_ack_sync & ~reload_req & (stat_force | (status_now != stat_data));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_req <= 1'b0;
      stat_force <= 1'b1;
    end else begin
      if (stat_start) begin
        stat_req <= 1'b1;
        stat_force <= 1'b0;
      end else if (stat_ack_sync) begin
        stat_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stat_start) begin
      stat_data <= status_now;
    end
  end

endmodule
