// SRAM clock gate

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  // Use the x5 cell, whose delay into the macro's 25 fF clock pin matches a leaf clock buffer's
  ICGx5_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
