// Sample ingest

module sample_ingest (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     det_data,
  input  logic [7:0]      det_sector,
  input  logic            det_first,
  input  logic            det_last,
  input  logic            det_valid,
  output logic            det_ready,
  output logic            ing_wr_valid,
  output logic            ing_wr_slot,
  output logic [12:0]     ing_wr_word,
  output logic [63:0]     ing_wr_data,
  output logic [5:0]      ing_wr_bank,
  output logic [7:0]      ing_wr_row,
  output logic [1:0]      slot_held,
  output logic [1:0][7:0] slot_sector
);

  localparam int SECTOR_WORDS = 4608;
  localparam int SLOT_BANKS = 18;

  // The ingest never waits, so ready follows the synchronized reset alone
  assign det_ready = rst_n;

  // Register the detector port
  logic        port_valid;
  logic [63:0] port_data;
  logic [7:0]  port_sector;
  logic        port_first;
  logic        port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= det_valid;
      port_first <= det_first;
      port_last <= det_last;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= det_data;
    port_sector <= det_sector;
  end

  // Sector framing state
  logic        in_sector;
  logic        last_slot;
  logic [12:0] next_word;
  logic [4:0]  next_offset;
  logic [7:0]  next_row;

  // Place the word in its slot
  logic        start;
  logic        write;
  logic        write_slot;
  logic [12:0] word;
  logic [4:0]  offset;
  logic [7:0]  row;
  logic        final_word;

  assign start = port_valid & port_first;
  assign write = start | (port_valid & in_sector);
  assign write_slot = start ? ~last_slot : last_slot;
  assign word = start ? '0 : next_word;
  assign offset = start ? '0 : next_offset;
  assign row = start ? '0 : next_row;
  assign final_word = word == 13'(SECTOR_WORDS - 1);

  // Advance the word, bank and row counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sector <= 1'b0;
      last_slot <= 1'b1;
      next_word <= '0;
      next_offset <= '0;
      next_row <= '0;
    end else if (write) begin
      in_sector <= ~port_last & ~final_word;
      last_slot <= write_slot;
      next_word <= word + 13'd1;
      if (offset == 5'(SLOT_BANKS - 1)) begin
        next_offset <= '0;
        next_row <= row + 8'd1;
      end else begin
        next_offset <= offset + 5'd1;
        next_row <= row;
      end
    end
  end

  // Drive the bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_wr_valid <= 1'b0;
      ing_wr_slot <= 1'b0;
      ing_wr_word <= '0;
      ing_wr_bank <= '0;
      ing_wr_row <= '0;
    end else begin
      ing_wr_valid <= write;
      ing_wr_slot <= write_slot;
      ing_wr_word <= word;
      ing_wr_bank <= write_slot ? 6'(SLOT_BANKS) + 6'(offset) : 6'(offset);
      ing_wr_row <= row;
    end
  end

  always_ff @(posedge clk) begin
    ing_wr_data <= port_data;
  end

  // Keep the slot table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_held <= '0;
      slot_sector <= '0;
    end else if (start) begin
      slot_held[write_slot] <= 1'b0;
      slot_sector[write_slot] <= port_sector;
    end else if (write & port_last & final_word) begin
      slot_held[write_slot] <= 1'b1;
    end
  end

endmodule
