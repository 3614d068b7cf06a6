// Bench activity flags

package bench_activity;

  // Set by the testbench on every falling clk edge
  bit in_reset;
  bit idle;

  // Set by the bench that binds the watches, and counted by them
  bit watched;
  int gate_watches;
  int bank_watches;
  int bank_reset_edges;

endpackage
