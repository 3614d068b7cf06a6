// SRAM clock gate, deliberately wrong: the enable is not latched

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  // Gate the clock with the live enable, so the gated clock rises again after clk when the enable rises
  assign gclk = clk & (enable | test_en);

endmodule
