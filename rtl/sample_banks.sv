// Sample memory

module sample_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        ing_wr_valid,
  input  logic [5:0]  ing_wr_bank,
  input  logic [7:0]  ing_wr_row,
  input  logic [63:0] ing_wr_data,
  input  logic        smp_rd_req,
  input  logic [5:0]  smp_rd_bank,
  input  logic [7:0]  smp_rd_row,
  output logic        smp_rd_gnt,
  output logic        smp_rd_valid,
  output logic [63:0] smp_rd_data
);

  localparam int BANKS = 36;

  // Give the bank to the ingest write first
  assign smp_rd_gnt = smp_rd_req & ~(ing_wr_valid & (ing_wr_bank == smp_rd_bank));

  // Register address and enable at each bank
  logic [BANKS-1:0]      bank_ce;
  logic [BANKS-1:0]      bank_we;
  logic [BANKS-1:0][7:0] bank_addr;
  logic [63:0]           bank_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_we[bank] <= ing_wr_valid & (ing_wr_bank == 6'(bank));
        bank_ce[bank] <= (ing_wr_valid & (ing_wr_bank == 6'(bank))) | (smp_rd_gnt & (smp_rd_bank == 6'(bank)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_addr[bank] <= (ing_wr_valid & (ing_wr_bank == 6'(bank))) ? ing_wr_row : smp_rd_row;
    end
    bank_wdata <= ing_wr_data;
  end

  // Instantiate the banks
  logic [BANKS-1:0][63:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x64 u_sram (
      .clk     (clk),
      .test_en (test_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[bank])
    );
  end

  // Track the bank being read, one-hot
  logic [BANKS-1:0] read_select;
  logic             read_pending;
  logic             group_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      read_pending <= 1'b0;
      group_pending <= 1'b0;
      smp_rd_valid <= 1'b0;
    end else begin
      read_select <= bank_ce & ~bank_we;
      read_pending <= |(bank_ce & ~bank_we);
      group_pending <= read_pending;
      smp_rd_valid <= group_pending;
    end
  end

  // Select the read word in two register stages. The first ANDs and ORs the four banks of each column pair beside
  // them, so that the macros' read data crosses no more than a pin channel in their own cycle. The second ORs the
  // nine column pairs at the spine. No bank number is decoded after the macros.
  localparam int GROUP = 4;
  localparam int GROUPS = BANKS / GROUP;

  logic [GROUPS-1:0][63:0] group_word;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [63:0] word;
      word = '0;
      for (int member = 0; member < GROUP; member++) begin
        word = word | (bank_rdata[GROUP * group + member] & {64{read_select[GROUP * group + member]}});
      end
      group_word[group] <= word;
    end
  end

  logic [63:0] read_word;

  always_comb begin
    read_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      read_word = read_word | group_word[group];
    end
  end

  always_ff @(posedge clk) begin
    smp_rd_data <= read_word;
  end

endmodule
