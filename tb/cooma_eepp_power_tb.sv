// Testbench with power watches

module clock_gate_watch (
  input GCLK
);

  initial bench_activity::gate_watches++;

  // Check that the gated clock is stopped
  always @(posedge GCLK) begin
    if (bench_activity::idle)
      $error("%m: gated clock ran while no report was in the block");
  end

endmodule

module candidate_bank_watch (
  input clk,
  input ce_in
);

  initial bench_activity::bank_watches++;

  // Check the bank clock and enable
  always @(posedge clk) begin
    if (bench_activity::idle)
      $error("%m: candidate bank clocked while no report was in the block");
    if (bench_activity::in_reset) begin
      bench_activity::bank_reset_edges++;
      if (ce_in)
        $error("%m: candidate bank enabled in reset");
    end
  end

endmodule

module cooma_eepp_power_tb;

  initial bench_activity::watched = 1'b1;

  cooma_eepp_tb bench ();

  // Watch the clock gates and candidate banks
  bind ICGx1_ASAP7_75t_L clock_gate_watch u_gate_watch (.GCLK(GCLK));
  bind fakeram_256x128 candidate_bank_watch u_bank_watch (.clk(clk), .ce_in(ce_in));

endmodule
