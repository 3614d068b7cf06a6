// Candidate crossbar

module candidate_crossbar #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              phase,
  input  logic [LANES-1:0]        req_valid,
  input  logic [LANES-1:0][7:0]   req_row,
  input  logic                    wr_valid,
  input  logic [2:0]              wr_bank,
  input  logic [7:0]              wr_row,
  input  logic [127:0]            wr_data,
  output logic [LANES-1:0][127:0] ret_data
);

  localparam int BANKS = 8;

  // Stop more lanes than banks, added after freeze for design review, case 14
  if (LANES > BANKS) begin : g_lane_range
    $fatal(1, "LANES = %0d exceeds the %0d candidate banks", LANES, BANKS);
  end

  // Bank requests
  logic [BANKS-1:0]        write_hit;
  logic [BANKS-1:0]        read_hit;
  logic [BANKS-1:0][7:0]   read_row;

  // Pick the lane whose turn it is on each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_hit[bank] = wr_valid && wr_bank == 3'(bank);
      read_hit[bank] = 1'b0;
      read_row[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (3'(bank) - phase == 3'(lane)) begin
          read_hit[bank] = req_valid[lane];
          read_row[bank] = req_row[lane];
        end
      end
    end
  end

  // Edge 1: bank request registers
  logic [BANKS-1:0]        bank_request_enable;
  logic [BANKS-1:0]        bank_request_write;
  logic [BANKS-1:0][7:0]   bank_request_addr;
  logic [BANKS-1:0][127:0] bank_request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request_enable <= '0;
    end else begin
      bank_request_enable <= write_hit | read_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request_write <= '0;
    end else begin
      bank_request_write <= write_hit;
    end
  end

  // A record write wins the bank over the lane
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_request_addr[bank] <= write_hit[bank] ? wr_row : read_row[bank];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_hit[bank]) begin
        bank_request_data[bank] <= wr_data;
      end
    end
  end

  // Edge 2: candidate banks
  logic [BANKS-1:0][127:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_request_enable[bank]),
      .we    (bank_request_write[bank]),
      .addr  (bank_request_addr[bank]),
      .wdata (bank_request_data[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // Edge 3: bank read registers
  logic [BANKS-1:0][127:0] bank_read;

  always_ff @(posedge clk) begin
    bank_read <= bank_rdata;
  end

  // Carry each request's phase to the return stage. The phase is delayed
  // rather than offset by three, because the scheduler clock can stop while
  // record writes keep this clock running.
  logic [2:0]                  return_phase_1;
  logic [2:0]                  return_phase_2;
  logic [LANES-1:0][BANKS-1:0] return_select;

  always_ff @(posedge clk) begin
    return_phase_1 <= phase;
  end

  always_ff @(posedge clk) begin
    return_phase_2 <= return_phase_1;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      return_select[lane] <= BANKS'(1) << (return_phase_2 + 3'(lane));
    end
  end

  // Edge 4: lane return registers
  logic [LANES-1:0][127:0] returned;
  logic [LANES-1:0][127:0] lane_return;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      returned[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        returned[lane] = returned[lane] | (bank_read[bank] & {128{return_select[lane][bank]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_return <= returned;
  end

  assign ret_data = lane_return;

  // Check that a lane skips its turn on a bank that a record write takes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_hit & read_hit) == '0)
        else $error("record write met a lane read on one bank");
    end
  end

endmodule
