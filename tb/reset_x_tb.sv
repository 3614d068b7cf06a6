// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.3545;
  localparam real RING_HALF_NS = 5.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int IDLE_BYTES = 8;
  localparam int TAIL_RING_CYCLES = 4;
  localparam int REPORT_LIMIT = 20;

  // Check from the middle of the first cycle of each clock. The reset
  // synchronizers clear at once, which forces the handshake outputs inactive,
  // and the clock gates are held open in reset, so every synchronous reset
  // acts on the first edge.
  localparam int SETTLE_EDGES = 1;

  // Clocks, never in phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(1.7);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Inputs at their idle values from time 0
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [63:0] det_data = '0;
  logic [7:0]  det_sector = '0;
  logic        det_first = 1'b0;
  logic        det_last = 1'b0;
  logic        det_valid = 1'b0;
  logic [15:0] dec_in_data = '0;
  logic        dec_in_first = 1'b0;
  logic        dec_in_last = 1'b0;
  logic        dec_in_valid = 1'b0;
  logic        dec_out_ready = 1'b1;
  logic [7:0]  ring_in = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs
  logic        det_ready;
  logic        dec_in_ready;
  logic [31:0] dec_out_data;
  logic        dec_out_last;
  logic        dec_out_valid;
  logic [7:0]  ring_out;
  logic [15:0] scan_out;

  cooma_eepp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .det_data      (det_data),
    .det_sector    (det_sector),
    .det_first     (det_first),
    .det_last      (det_last),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .dec_in_data   (dec_in_data),
    .dec_in_first  (dec_in_first),
    .dec_in_last   (dec_in_last),
    .dec_in_valid  (dec_in_valid),
    .dec_in_ready  (dec_in_ready),
    .dec_out_data  (dec_out_data),
    .dec_out_last  (dec_out_last),
    .dec_out_valid (dec_out_valid),
    .dec_out_ready (dec_out_ready),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Edge counts from the assertion of the resets
  int clk_edges = 0;
  int ring_edges = 0;
  int clk_checked = 0;
  int ring_checked = 0;
  int failures = 0;
  int failures_by_name[string];

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  task automatic report(input string name, input logic [63:0] value, input string domain, input int edge_count);
    failures++;
    if (failures_by_name.exists(name)) begin
      failures_by_name[name]++;
    end else begin
      failures_by_name[name] = 1;
    end
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR %s = %h at %t, %s edge %0d", name, value, $realtime, domain, edge_count);
    end
  endtask

  // Check the clk outputs in the middle of every cycle
  always @(negedge clk) begin
    if (clk_edges >= SETTLE_EDGES) begin
      clk_checked++;
      if ($isunknown(det_ready)) report("det_ready", 64'(det_ready), "clk", clk_edges);
      if ($isunknown(dec_in_ready)) report("dec_in_ready", 64'(dec_in_ready), "clk", clk_edges);
      if ($isunknown(dec_out_valid)) report("dec_out_valid", 64'(dec_out_valid), "clk", clk_edges);
      if ($isunknown(dec_out_last)) report("dec_out_last", 64'(dec_out_last), "clk", clk_edges);
      // Leave scan_out out, since in functional mode it carries the last data flop of each chain and nothing reads it
      if (dec_out_valid === 1'b1 && $isunknown(dec_out_data)) report("dec_out_data", 64'(dec_out_data), "clk", clk_edges);

      // No report was sent, so no flip list may start
      if (dec_out_valid === 1'b1) report("dec_out_valid", 64'(dec_out_valid), "clk", clk_edges);
    end
  end

  // Check the ring output in the middle of every ring cycle
  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      ring_checked++;
      if ($isunknown(ring_out)) report("ring_out", 64'(ring_out), "ring_clk", ring_edges);

      // Idle bytes and a node in reset both give zero
      else if (ring_out != 8'd0) report("ring_out", 64'(ring_out), "ring_clk", ring_edges);
    end
  end

  // Reset, idle run and idle ring bytes
  initial begin
    int released_at;
    $timeformat(-9, 3, " ns", 0);
    $display("reset_x: both resets asserted from time 0, inputs idle");

    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(1.3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released_at = clk_edges;
    $display("reset_x: resets released after %0d clk and %0d ring_clk edges", clk_edges, ring_edges);

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset_x: %0d idle clk cycles done, det_ready %b, dec_in_ready %b", IDLE_CYCLES, det_ready, dec_in_ready);

    for (int count = 0; count < IDLE_BYTES; count++) begin
      @(negedge ring_clk);
      ring_in = {1'b0, 7'($urandom_range(0, 127))};
    end
    @(negedge ring_clk);
    ring_in = '0;
    repeat (TAIL_RING_CYCLES) @(posedge ring_clk);
    $display("reset_x: %0d idle ring bytes sent", IDLE_BYTES);

    @(negedge clk);
    $display("reset_x: checked %0d clk cycles (%0d after release) and %0d ring_clk cycles",
             clk_checked, clk_edges - released_at, ring_checked);
    if (clk_checked == 0 || ring_checked == 0) begin
      $error("reset_x: no cycle was checked");
      $display("RESET_X FAIL");
    end else if (failures != 0) begin
      foreach (failures_by_name[name]) begin
        $display("ERROR %s unknown or wrong in %0d checked cycles", name, failures_by_name[name]);
      end
      $error("reset_x: %0d unknown or wrong output values", failures);
      $display("RESET_X FAIL");
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
