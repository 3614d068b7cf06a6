// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CLOCKS = 2;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real RING_OFFSET_NS = 2.5;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_CYCLES = 16384;
  localparam int PROGRESS_CYCLES = 500;

  // Both clocks at 100 MHz, out of phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end

  initial begin
    #(RING_OFFSET_NS);
    forever #(HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // Shift mode, resets released, functional inputs idle
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [63:0] det_data = '0;
  logic [7:0]  det_sector = '0;
  logic        det_first = 1'b0;
  logic        det_last = 1'b0;
  logic        det_valid = 1'b0;
  logic [15:0] dec_in_data = '0;
  logic        dec_in_first = 1'b0;
  logic        dec_in_last = 1'b0;
  logic        dec_in_valid = 1'b0;
  logic        dec_out_ready = 1'b0;
  logic [7:0]  ring_in = '0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;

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

  // Chains as traced in the netlist
  int traced_length [CHAINS];
  int chain_clock [CHAINS];
  int traced_inverted [CHAINS];
  int cycles;

  // Bits sent into and seen at each chain, by shift cycle
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [31:0] pattern_state [CHAINS];
  int shifted [CLOCKS];
  bit running = 1'b0;

  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = pattern_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[chain] = state;
    return state[0];
  endfunction

  // Sample each output, then drive the next input bit, between edges of its own clock.
  // A chain without one known clock is shifted on clk and fails at the end.
  task automatic shift_step(int clock);
    int cycle;
    cycle = shifted[clock];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock || (clock == 0 && chain_clock[chain] >= CLOCKS)) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    shifted[clock] = cycle + 1;
  endtask

  always @(negedge clk) begin
    if (running && shifted[0] < cycles) begin
      shift_step(0);
    end
  end

  always @(negedge ring_clk) begin
    if (running && shifted[1] < cycles) begin
      shift_step(1);
    end
  end

  // Find the shift distance and polarity at which the output repeats the input
  task automatic measure(int chain, output int length, output int inverted);
    length = -1;
    inverted = 0;
    for (int distance = 0; distance + PATTERN_BITS <= cycles; distance++) begin
      logic polarity;
      bit match;
      polarity = seen[chain][distance] ^ sent[chain][0];
      match = !$isunknown(polarity);
      for (int cycle = distance; match && cycle < cycles; cycle++) begin
        match = seen[chain][cycle] === (sent[chain][cycle - distance] ^ polarity);
      end
      if (match) begin
        length = distance;
        inverted = polarity;
        return;
      end
    end
  endtask

  string clock_names [CLOCKS + 1] = '{"clk     ", "ring_clk", "none    "};

  initial begin
    string table_file;
    int handle;
    int longest;
    int failures;
    int seed;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot open %s", table_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      if ($fscanf(handle, "%d %d %d %d", index, traced_length[chain], chain_clock[chain], traced_inverted[chain]) != 4
          || index != chain) begin
        $fatal(1, "scan_shift: line %0d of %s is not chain %0d", chain + 1, table_file, chain);
      end
      if (traced_length[chain] > longest) begin
        longest = traced_length[chain];
      end
      pattern_state[chain] = 32'h9e37_79b9 * (chain + 1) + seed;
    end
    $fclose(handle);
    cycles = longest + PATTERN_BITS + 16;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d cycles exceed MAX_CYCLES", cycles);
    end

    // Shift the pattern through every chain
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);
    running = 1'b1;
    for (int done = PROGRESS_CYCLES; done < cycles; done += PROGRESS_CYCLES) begin
      wait (shifted[0] >= done && shifted[1] >= done);
      $display("scan_shift: %0d cycles", done);
    end
    wait (shifted[0] >= cycles && shifted[1] >= cycles);
    running = 1'b0;

    // Compare the length and data of each chain with the netlist
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      bit good;
      measure(chain, length, inverted);
      good = traced_length[chain] > 0 && length == traced_length[chain]
          && inverted == traced_inverted[chain] && chain_clock[chain] < CLOCKS;
      $display("scan_shift: chain %2d length %5d (netlist %5d) clock %s %s", chain, length,
          traced_length[chain], clock_names[chain_clock[chain] < CLOCKS ? chain_clock[chain] : CLOCKS],
          good ? "PASS" : "FAIL");
      if (!good) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $error("scan_shift: %0d of %0d chains fail", failures, CHAINS);
      $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
