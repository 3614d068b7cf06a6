// Sample and shift table SRAM, deliberately wrong: writes are not clocked

module sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Clock the macro only in cycles that enable it, since its clock pin draws power on every edge
  logic gclk;

  sram_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce & ~we),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
