// Integrated clock gate model

module ICGx5_ASAP7_75t_L (
  GCLK,
  CLK,
  ENA,
  SE
);

  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
