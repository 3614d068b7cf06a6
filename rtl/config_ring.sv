// Configuration ring node

module config_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  output logic         cfg_req,
  input  logic         cfg_ack,
  output logic [263:0] cfg_shadow,
  input  logic         reload_req,
  output logic         sht_req,
  input  logic         sht_ack,
  output logic [7:0]   sht_addr,
  output logic [51:0]  sht_data,
  input  logic         stat_req,
  output logic         stat_ack,
  input  logic [32:0]  stat_data
);

  localparam logic [1:0] OP_READ = 2'd1;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_TARGET = 7'h01;
  localparam logic [6:0] ADDR_EVENTS_LO = 7'h02;
  localparam logic [6:0] ADDR_EVENTS_HI = 7'h03;
  localparam logic [6:0] ADDR_ENERGY0 = 7'h04;
  localparam logic [6:0] ADDR_ENERGY7 = 7'h0B;
  localparam logic [6:0] ADDR_METRIC_SHIFT = 7'h0C;
  localparam logic [6:0] ADDR_THRESHOLDS = 7'h0D;
  localparam logic [6:0] ADDR_POOLS = 7'h0E;
  localparam logic [6:0] ADDR_SHIFT_ADDR = 7'h10;
  localparam logic [6:0] ADDR_SHIFT_DATA_LO = 7'h11;
  localparam logic [6:0] ADDR_SHIFT_DATA_HI = 7'h12;
  localparam logic [6:0] ADDR_STATUS = 7'h18;
  localparam logic [6:0] ADDR_REPORTS = 7'h19;
  localparam logic [6:0] ADDR_LAST_TESTED = 7'h1A;

  localparam logic [31:0] ID_VALUE = 32'h00EE_0001;

  // Input byte register
  logic [7:0] in_byte;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_byte <= 8'd0;
    end else begin
      in_byte <= ring_in;
    end
  end

  // Frame tracking
  logic       in_frame;
  logic [2:0] byte_index;
  logic       frame_taken;
  logic       frame_read;
  logic [6:0] frame_addr;
  logic [31:0] frame_data;
  logic       frame_start;
  logic       frame_byte;
  logic       start_taken;

  assign frame_start = in_byte[7];
  assign frame_byte = in_frame & ~in_byte[7];
  assign start_taken = ~in_byte[6] & (in_byte[4:0] == 5'd0);

  // Registers
  logic [29:0]      target;
  logic [23:0]      events_lo;
  logic [23:0]      events_hi;
  logic [7:0][16:0] energy;
  logic [3:0]       metric_shift;
  logic [11:0]      pair_threshold;
  logic [11:0]      triple_threshold;
  logic [10:0]      pair_pool;
  logic [10:0]      triple_pool;
  logic [7:0]       shift_addr;
  logic [31:0]      shift_data_lo;
  logic [19:0]      shift_data_hi;
  logic             copy_pending;
  logic             write_dropped;
  logic [15:0]      reports;
  logic [16:0]      last_tested;

  // Handshake synchronizers
  logic cfg_ack_sync;
  logic reload_sync;
  logic sht_ack_sync;
  logic stat_req_sync;

  sync_cell cfg_ack_cell (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_cell reload_cell (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload_req),
    .q     (reload_sync)
  );

  sync_cell sht_ack_cell (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (sht_ack),
    .q     (sht_ack_sync)
  );

  sync_cell stat_req_cell (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (stat_req),
    .q     (stat_req_sync)
  );

  // Register read
  logic [31:0] read_value;
  logic        copy_busy;
  logic        table_busy;

  assign copy_busy = copy_pending | cfg_req | cfg_ack_sync;
  assign table_busy = sht_req | sht_ack_sync;

  always_comb begin
    read_value = 32'd0;
    case (in_byte[6:0])
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_TARGET:        read_value[29:0] = target;
      ADDR_EVENTS_LO:     read_value[23:0] = events_lo;
      ADDR_EVENTS_HI:     read_value[23:0] = events_hi;
      ADDR_METRIC_SHIFT:  read_value[3:0] = metric_shift;
      ADDR_THRESHOLDS:    read_value = {4'd0, triple_threshold, 4'd0, pair_threshold};
      ADDR_POOLS:         read_value = {5'd0, triple_pool, 5'd0, pair_pool};
      ADDR_SHIFT_ADDR:    read_value[7:0] = shift_addr;
      ADDR_SHIFT_DATA_LO: read_value = shift_data_lo;
      ADDR_SHIFT_DATA_HI: read_value[19:0] = shift_data_hi;
      ADDR_STATUS:        read_value[2:0] = {write_dropped, table_busy, copy_busy};
      ADDR_REPORTS:       read_value[15:0] = reports;
      ADDR_LAST_TESTED:   read_value[16:0] = last_tested;
      default: begin
        if (in_byte[6:0] >= ADDR_ENERGY0 && in_byte[6:0] <= ADDR_ENERGY7) begin
          read_value[16:0] = energy[in_byte[2:0] - 3'd4];
        end
      end
    endcase
  end

  // Output byte
  logic [7:0] out_byte;

  always_comb begin
    out_byte = 8'd0;
    if (frame_start) begin
      if (in_byte[6]) begin
        out_byte = in_byte;
      end else if (start_taken) begin
        out_byte = {2'b11, in_byte[5], 5'd0};
      end else begin
        out_byte = {in_byte[7:5], in_byte[4:0] - 5'd1};
      end
    end else if (frame_byte) begin
      out_byte = in_byte;
      if (frame_taken & frame_read & (byte_index >= 3'd2)) begin
        if (byte_index == 3'd6) begin
          out_byte = {4'd0, frame_data[3:0]};
        end else begin
          out_byte = {1'b0, frame_data[6:0]};
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= 8'd0;
    end else begin
      ring_out <= out_byte;
    end
  end

  // Advance the frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
      byte_index <= 3'd0;
      frame_taken <= 1'b0;
      frame_read <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
      byte_index <= 3'd1;
      frame_taken <= start_taken;
      frame_read <= (in_byte[6:5] == OP_READ);
    end else if (frame_byte) begin
      byte_index <= byte_index + 3'd1;
      if (byte_index == 3'd6) begin
        in_frame <= 1'b0;
      end
    end
  end

  // Load a read value with the address byte, then move seven bits a byte.
  // A write collects its data through the same register from the top.
  always_ff @(posedge ring_clk) begin
    if (frame_byte) begin
      if (byte_index == 3'd1) begin
        frame_addr <= in_byte[6:0];
        frame_data <= read_value;
      end else begin
        frame_data <= {in_byte[6:0], frame_data[31:7]};
      end
    end
  end

  // Apply a write on its seventh byte
  logic        write_apply;
  logic [31:0] write_value;
  logic        config_write;
  logic        table_write;

  assign write_apply = frame_byte & (byte_index == 3'd6) & frame_taken & ~frame_read;
  assign write_value = {in_byte[3:0], frame_data[31:4]};
  assign config_write = write_apply & (frame_addr >= ADDR_TARGET) & (frame_addr <= ADDR_POOLS);
  assign table_write = write_apply & (frame_addr == ADDR_SHIFT_DATA_HI);

  // Clamp pool sizes
  logic [10:0] pair_pool_value;
  logic [10:0] triple_pool_value;

  always_comb begin
    pair_pool_value = write_value[10:0];
    if (write_value[10:0] < 11'd2) begin
      pair_pool_value = 11'd2;
    end else if (write_value[10:0] > 11'd1024) begin
      pair_pool_value = 11'd1024;
    end
    triple_pool_value = write_value[26:16];
    if (write_value[26:16] < 11'd3) begin
      triple_pool_value = 11'd3;
    end else if (write_value[26:16] > 11'd1024) begin
      triple_pool_value = 11'd1024;
    end
  end

  // Write registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      target <= 30'd0;
      events_lo <= 24'd0;
      events_hi <= 24'd0;
      energy <= '0;
      metric_shift <= 4'd0;
      pair_threshold <= 12'd1;
      triple_threshold <= 12'd24;
      pair_pool <= 11'd192;
      triple_pool <= 11'd48;
      shift_addr <= 8'd0;
      shift_data_lo <= 32'd0;
      shift_data_hi <= 20'd0;
    end else if (write_apply) begin
      case (frame_addr)
        ADDR_TARGET:        target <= write_value[29:0];
        ADDR_EVENTS_LO:     events_lo <= write_value[23:0];
        ADDR_EVENTS_HI:     events_hi <= write_value[23:0];
        ADDR_METRIC_SHIFT:  metric_shift <= write_value[3:0];
        ADDR_THRESHOLDS: begin
          pair_threshold <= write_value[11:0];
          triple_threshold <= write_value[27:16];
        end
        ADDR_POOLS: begin
          pair_pool <= pair_pool_value;
          triple_pool <= triple_pool_value;
        end
        ADDR_SHIFT_ADDR:    shift_addr <= write_value[7:0];
        ADDR_SHIFT_DATA_LO: shift_data_lo <= write_value;
        ADDR_SHIFT_DATA_HI: begin
          shift_data_hi <= write_value[19:0];
          if (!table_busy) begin
            shift_addr <= shift_addr + 8'd1;
          end
        end
        default: begin
          if (frame_addr >= ADDR_ENERGY0 && frame_addr <= ADDR_ENERGY7) begin
            energy[frame_addr[2:0] - 3'd4] <= write_value[16:0];
          end
        end
      endcase
    end
  end

  // Copy to the shadow
  logic reload_seen;
  logic copy_start;

  assign copy_start = copy_pending & ~cfg_req & ~cfg_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reload_seen <= 1'b0;
      copy_pending <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      reload_seen <= reload_sync;
      copy_pending <= (copy_pending & ~copy_start) | config_write | (reload_sync & ~reload_seen);
      if (copy_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (copy_start) begin
      cfg_shadow <= {triple_pool, pair_pool, triple_threshold, pair_threshold, metric_shift,
                     energy, events_hi, events_lo, target};
    end
  end

  // Start a table write, or drop it while one is open
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sht_req <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      if (table_write & ~table_busy) begin
        sht_req <= 1'b1;
      end else if (sht_ack_sync) begin
        sht_req <= 1'b0;
      end
      if (table_write & table_busy) begin
        write_dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (table_write & ~table_busy) begin
      sht_addr <= shift_addr;
      sht_data <= {write_value[19:0], shift_data_lo};
    end
  end

  // Capture status on a rising request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stat_ack <= 1'b0;
      reports <= 16'd0;
      last_tested <= 17'd0;
    end else begin
      stat_ack <= stat_req_sync;
      if (stat_req_sync & ~stat_ack) begin
        reports <= stat_data[15:0];
        last_tested <= stat_data[32:16];
      end
    end
  end

endmodule
