// Syndrome map SRAM, deliberately wrong: the gate enable is one cycle late

module sram_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Delay the enable by one cycle
  logic ce_late;

  always_ff @(posedge clk) begin
    ce_late <= ce;
  end

  // Clock the macro only in cycles that enable it, since its clock pin draws power on every edge
  logic gclk;

  sram_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce_late),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
