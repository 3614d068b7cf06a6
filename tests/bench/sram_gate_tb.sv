// Testbench with SRAM clock gate watches

package sram_gate_activity;

  int watches;
  int enabled_watches;
  int enabled_edges;
  int scan_edges;
  int missed_edges;
  int idle_edges;
  int stray_edges;

endpackage

module sram_gate_watch (
  input clk,
  input scan_en,
  input ce,
  input gclk
);

  bit enabled;
  bit due;
  bit at_edge;
  bit enabled_once;
  int macro_edges;
  int edges_at_check;

  initial sram_gate_activity::watches++;

  // Take the enable and scan enable that the macro sees at each block clock edge
  always @(posedge clk) begin
    enabled = ce;
    due = ce | scan_en;
  end

  // Open the edge window while clk is low, and close it once the registers have taken the rising edge
  always @(clk) begin
    at_edge <= !clk;
  end

  // Count the edges that reach the macro. The window closes when the block's registers take the edge, so a
  // gated clock that rises after them, or while clk is low, gives the macro the wrong cycle's inputs.
  always @(posedge gclk) begin
    macro_edges++;
    if (!clk || !at_edge) begin
      sram_gate_activity::stray_edges++;
      $error("%m: gated clock rose away from the rising clk edge");
    end
  end

  // Check at the falling edge that the macro was clocked in its enabled and scan cycles alone
  always @(negedge clk) begin
    if (due) begin
      if (enabled) begin
        sram_gate_activity::enabled_edges++;
        if (!enabled_once) sram_gate_activity::enabled_watches++;
        enabled_once = 1'b1;
      end else begin
        sram_gate_activity::scan_edges++;
      end
      if (macro_edges == edges_at_check) begin
        sram_gate_activity::missed_edges++;
        if (enabled) $error("%m: macro enabled at the clock edge, but its gated clock did not rise");
        else $error("%m: macro in scan shift at the clock edge, but its gated clock did not rise");
      end
    end else if (macro_edges != edges_at_check) begin
      sram_gate_activity::idle_edges++;
      $error("%m: gated clock rose with ce and scan_en low");
    end
    edges_at_check = macro_edges;
  end

endmodule

module sram_gate_tb;

  localparam int MACROS = 38;
  localparam int SCAN_START = 20;
  localparam int SCAN_CYCLES = 8;

  cooma_eepp_tb bench ();

  // Watch the 36 sample banks, the shift table and the syndrome map against the block's own clk and scan_en,
  // so that a macro clock taken from a unit gate or a test enable left off its gate is seen too
  bind sram_256x64 sram_gate_watch u_gate_watch (
    .clk     (sram_gate_tb.bench.clk),
    .scan_en (sram_gate_tb.bench.scan_en),
    .ce      (ce),
    .gclk    (gclk)
  );
  bind sram_128x64 sram_gate_watch u_gate_watch (
    .clk     (sram_gate_tb.bench.clk),
    .scan_en (sram_gate_tb.bench.scan_en),
    .ce      (ce),
    .gclk    (gclk)
  );

  // Raise scan_en for a few cycles of the first reset, where every macro is disabled and every unit gate is
  // already open, so that each SRAM gate must pass the clock on its test enable alone. The bench never
  // drives scan_en after time 0, so it is set and cleared here on falling edges.
  initial begin
    repeat (SCAN_START) @(posedge bench.clk);
    wait (bench_activity::in_reset);
    @(negedge bench.clk);
    bench.scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(negedge bench.clk);
    bench.scan_en = 1'b0;
  end

  // Report the watches on standard error, since the bench's last line must stay its verdict
  final begin
    $fdisplay(32'h8000_0002, "SRAM GATES %0d watched, %0d enabled, %0d enabled edges, %0d scan edges, %0d missed, %0d while disabled, %0d off the clock edge",
             sram_gate_activity::watches, sram_gate_activity::enabled_watches, sram_gate_activity::enabled_edges,
             sram_gate_activity::scan_edges, sram_gate_activity::missed_edges, sram_gate_activity::idle_edges,
             sram_gate_activity::stray_edges);
    if (sram_gate_activity::watches != MACROS)
      $error("%0d SRAM clock gates watched, expected %0d", sram_gate_activity::watches, MACROS);
    if (sram_gate_activity::enabled_edges == 0)
      $error("no enabled SRAM cycle to watch");
    if (sram_gate_activity::scan_edges == 0)
      $error("no scan shift cycle to watch");
  end

endmodule
