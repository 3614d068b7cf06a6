// Cooma-EEPP top-level testbench
`timescale 1ns / 1ps

module cooma_eepp_tb;

  // Build the design at another lane count with +define+BENCH_LANES=N, which leaves the
  // default build free of parameter overrides
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 4;
`endif

  localparam int DEPTH = 131072;
  localparam int RESET_CYCLES = 100;
  localparam int LATENCY_LIMIT = 11000;
  localparam int CODE_BITS = 36864;
  localparam int REPORT_BEATS = 2557;
  localparam int ERROR_LIMIT = 20;
  localparam int SYNDROME_BEATS = 252;

  typedef logic [111:0] line_t;

  typedef struct {
    int         number;
    logic [7:0] sector;
    int         header_cycle;
    int         stalled;
    int         syndrome_beats;
    int         weight;
    logic       cutting;
  } report_t;

  // Clocks and resets
  real  period_ns = 0.709;
  real  ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_hold = 1'b0;
  int   ring_asserts = 0;
  int   ring_releases = 0;
  int   ring_reset_length [0:255];
  int   ring_reset_counted = 0;
  logic ring_rst_n;

  assign ring_rst_n = !ring_hold && ring_asserts == ring_releases;

  // Design ports
  logic [63:0] det_data = '0;
  logic [7:0]  det_sector = '0;
  logic        det_first = 1'b0;
  logic        det_last = 1'b0;
  logic        det_valid = 1'b0;
  wire         det_ready;
  logic [15:0] dec_in_data = '0;
  logic        dec_in_first = 1'b0;
  logic        dec_in_last = 1'b0;
  logic        dec_in_valid = 1'b0;
  wire         dec_in_ready;
  wire  [31:0] dec_out_data;
  wire         dec_out_last;
  wire         dec_out_valid;
  logic        dec_out_ready = 1'b1;
  wire  [7:0]  ring_in;
  wire  [7:0]  ring_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

`ifdef BENCH_LANES
  cooma_eepp #(
    .LANES(LANES)
  ) dut (
`else
  cooma_eepp dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .det_data     (det_data),
    .det_sector   (det_sector),
    .det_first    (det_first),
    .det_last     (det_last),
    .det_valid    (det_valid),
    .det_ready    (det_ready),
    .dec_in_data  (dec_in_data),
    .dec_in_first (dec_in_first),
    .dec_in_last  (dec_in_last),
    .dec_in_valid (dec_in_valid),
    .dec_in_ready (dec_in_ready),
    .dec_out_data (dec_out_data),
    .dec_out_last (dec_out_last),
    .dec_out_valid(dec_out_valid),
    .dec_out_ready(dec_out_ready),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  string test_name = "";
  string folder = "tests/cases";
  logic  loaded = 1'b0;
  logic  closing = 1'b0;
  logic  finished = 1'b0;
  logic  inputs_done = 1'b0;
  int    cycle = -RESET_CYCLES;
  int    errors = 0;
  int    end_cycle = -1;
  int    drain = -1;
  int    watchdog_cycle = 0;
  int    latest_at = 0;
  int    work_end = 0;
  int    ring_errors;
  int    ring_frames;
  int    ring_last_at;
  logic  ring_done;

  line_t det_lines [0:DEPTH-1];
  line_t dec_lines [0:DEPTH-1];
  line_t rst_lines [0:DEPTH-1];
  line_t ready_lines [0:DEPTH-1];
  line_t expect_lines [0:DEPTH-1];
  line_t figure_lines [0:DEPTH-1];
  int    det_count = 0;
  int    dec_count = 0;
  int    rst_count = 0;
  int    ready_count = 0;
  int    expect_count = 0;
  int    figure_count = 0;
  int    expect_last = 0;

  // Stream state
  int    det_index = 1;
  logic  det_presenting = 1'b0;
  int    sector_words = 0;
  int    sectors_sent = 0;
  int    dec_index = 1;
  logic  dec_presenting = 1'b0;
  logic  dec_fresh = 1'b0;
  int    due_checked = 0;
  int    due_refused = 0;
  int    transfer_refused = 0;
  string transfer_name = "";
  int    transfer_beats = 0;
  int    transfer_report = 0;
  int    reports_taken = 0;
  int    rst_index = 1;
  int    ready_index = 1;
  logic  clk_reset_active = 1'b0;
  int    clk_release_cycle = 0;
  int    rst_high_edges = 0;
  int    expect_index = 1;

  // Quiet state for the watches
  int          reset_edges = 0;
  int          quiet_edges = 0;
  int          idle_cycles = 0;

  // Flip list state
  report_t     pending [$];
  logic [31:0] list_beats [$];
  int          list_total = 0;
  int          answered = 0;
  int          max_latency = 0;
  int          previous_list = -1;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic        last_rst_n = 1'b0;
  logic [31:0] last_data = '0;
  logic        last_last = 1'b0;
  int          stalled_cycles = 0;
  int          header_counts [0:3][0:3][0:1];
  logic        after_no_gain = 1'b0;
  logic        follow_held = 1'b0;
  int          no_gain_followed = 0;

  ring_player ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .cycle      (cycle),
    .own_enable (rst_index > rst_count && !clk_reset_active && ring_asserts == ring_releases && loaded),
    .stop       (finished),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .done       (ring_done),
    .errors     (ring_errors),
    .frame_total(ring_frames),
    .last_at    (ring_last_at)
  );

  // Main clock from +period_ns
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Ring clock, offset so that its edges drift against clk
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  function automatic string choose(input logic condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  task automatic report_error(input string message);
    if (!finished) begin
      errors++;
      $display("%0d ERROR %s", cycle, message);
      if (errors >= ERROR_LIMIT && !closing) finish_run();
    end
  endtask

  // Load one case file, whose first line is its line count
  task automatic load(input string name, ref line_t lines [0:DEPTH-1], output int count);
    string path;
    path = {folder, "/", test_name, "/", name};
    foreach (lines[i]) lines[i] = '1;
    count = 0;
    $readmemh(path, lines);
    if (&lines[0]) begin
      report_error({"cannot read ", path});
      return;
    end
    count = int'(lines[0][31:0]);
    if (count > DEPTH - 2 || (count > 0 && &lines[count]) || !(&lines[count + 1])) begin
      report_error($sformatf("%s does not hold the %0d lines its count gives", path, count));
      count = 0;
    end
  endtask

  // Assert both resets after time 0, so every reset synchronizer sees an edge
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_hold = 1'b1;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("cases=%s", folder));
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
      finish_run();
    end else begin
      $display("cooma_eepp_tb: run %s from %s/%s, clk %0.3f ns, ring_clk %0.3f ns",
               test_name, folder, test_name, period_ns, ring_period_ns);
      load("det.hex", det_lines, det_count);
      load("dec.hex", dec_lines, dec_count);
      load("rst.hex", rst_lines, rst_count);
      load("ready.hex", ready_lines, ready_count);
      load("expect.hex", expect_lines, expect_count);
      load("figures.hex", figure_lines, figure_count);
      find_expect_end();
      check_lanes();
      if (errors > 0) begin
        finish_run();
      end else begin
        $display("loaded %0d detector words, %0d decoder beats, %0d resets, %0d ready changes, %0d expected beats",
                 det_count, dec_count, rst_count, ready_count, expect_last);
        loaded = 1'b1;
      end
    end
  end

  // Require the lane count that the run was generated for
  task automatic check_lanes();
    int lanes = 0;
    for (int i = 1; i <= figure_count; i++)
      if (figure_lines[i][39:32] == 8'd1) lanes = int'(figure_lines[i][31:0]);
    if (lanes != LANES)
      report_error($sformatf("run %s was generated for %0d lanes, the design has LANES = %0d", test_name, lanes, LANES));
  endtask

  // Find the end-of-run marker and the drain time it gives
  task automatic find_expect_end();
    expect_last = expect_count;
    for (int i = 1; i <= expect_count; i++)
      if (expect_lines[i][35:32] == 4'd3) begin
        expect_last = i - 1;
        drain = int'(expect_lines[i][31:0]);
        break;
      end
    if (drain < 0) drain = 2000;
  endtask

  function automatic int line_at(input line_t line, input int top);
    return int'(line[top -: 32]);
  endfunction

  // Allow for the slowest schedule the files can give
  task automatic set_watchdog();
    int latest = 0;
    int headers = 0;
    int ring_cycles;
    if (det_count > 0) latest = line_at(det_lines[det_count], 105);
    if (dec_count > 0 && line_at(dec_lines[dec_count], 49) > latest) latest = line_at(dec_lines[dec_count], 49);
    for (int i = 1; i <= rst_count; i++)
      if (line_at(rst_lines[i], 49) > latest) latest = line_at(rst_lines[i], 49);
    if (ready_count > 0 && line_at(ready_lines[ready_count], 32) > latest) latest = line_at(ready_lines[ready_count], 32);
    if (ring_last_at > latest) latest = ring_last_at;
    for (int i = 1; i <= dec_count; i++) headers += int'(dec_lines[i][17]);
    ring_cycles = int'((ring_frames + 12) * 16 * ring_period_ns / period_ns);
    latest_at = latest;
    watchdog_cycle = latest + drain + 2 * dec_count + ring_cycles + LATENCY_LIMIT * (headers + 1) + 10000;
    $display("watchdog at cycle %0d", watchdog_cycle);
  endtask

  // Check the handshake outputs in and after reset
  task automatic check_reset_rules();
    if (rst_n) rst_high_edges++;
    else rst_high_edges = 0;
    if (cycle <= -RESET_CYCLES + 4) return;

    if (!rst_n) begin
      if (det_ready !== 1'b0) report_error("det_ready high in reset");
      if (dec_in_ready !== 1'b0) report_error("dec_in_ready high in reset");
      if (dec_out_valid !== 1'b0) report_error("dec_out_valid high in reset");
    end else if (rst_high_edges >= 4) begin
      if (det_ready !== 1'b1) report_error("det_ready low outside reset");
      if ($isunknown(dec_in_ready)) report_error("dec_in_ready unknown");
      if ($isunknown(dec_out_valid)) report_error("dec_out_valid unknown");
      if (dec_out_valid === 1'b1 && $isunknown({dec_out_last, dec_out_data}))
        report_error("dec_out_data or dec_out_last unknown while valid");
    end
  endtask

  // Take detector words and count sectors
  task automatic observe_detector();
    if (!det_presenting || det_ready !== 1'b1) return;
    if (det_first) sector_words = 0;
    sector_words++;
    if (det_last) begin
      sectors_sent++;
      $display("%0d sector %02h sent, %0d words", cycle, det_sector, sector_words);
    end
    det_presenting = 1'b0;
    det_index++;
    work_end = cycle;
  endtask

  // Take decoder beats and queue each accepted header
  task automatic observe_decoder();
    check_due();
    if (!dec_presenting || dec_in_ready !== 1'b1) return;
    if (dec_in_first) begin
      close_refusals();
      reports_taken++;
      pending.push_back('{reports_taken, dec_in_data[7:0], cycle, 0, 0, 0, transfer_report != 0});
      $display("%0d report %0d header taken, sector %02h%s", cycle, reports_taken, dec_in_data[7:0],
               choose(transfer_report != 0, $sformatf(", cutting report %0d", transfer_report), ""));
      transfer_report = reports_taken;
      transfer_beats = 0;
    end
    transfer_beats++;
    if (transfer_report != 0 && transfer_beats == 2) restart_latency();
    if (transfer_report != 0 && transfer_beats >= 2 && transfer_beats <= SYNDROME_BEATS + 1) count_syndrome();
    if (dec_in_last) begin
      close_refusals();
      if (transfer_report == 0)
        $display("%0d transfer without header sent, %0d beats", cycle, transfer_beats);
      else
        $display("%0d report %0d sent, %0d beats%s", cycle, transfer_report, transfer_beats,
                 choose(transfer_beats == REPORT_BEATS, "", " (wrong length)"));
      transfer_report = 0;
      transfer_beats = 0;
    end
    dec_presenting = 1'b0;
    dec_index++;
    work_end = cycle;
  endtask

  // Require a marked beat to be taken in the first cycle it is offered. Report the first refusal
  // of a transfer at once and the rest when the transfer ends, so that one transfer does not use
  // up the error limit.
  task automatic check_due();
    if (!dec_fresh) return;
    dec_fresh = 1'b0;
    if (!dec_lines[dec_index][50] || !rst_n) return;
    due_checked++;
    if (dec_in_ready !== 1'b1) begin
      due_refused++;
      transfer_name = transfer_report != 0 ? $sformatf("report %0d", transfer_report) : "a dropped transfer";
      if (transfer_refused == 0)
        report_error($sformatf("dec.hex line %0d (beat %0d of %s) refused in the first cycle it was offered",
                               dec_index + 2, transfer_beats, transfer_name));
      transfer_refused++;
    end
  endtask

  // Count the further refusals of the transfer that has ended
  task automatic close_refusals();
    if (transfer_refused > 1)
      report_error($sformatf("%0d more beats of %s refused in the first cycle they were offered",
                             transfer_refused - 1, transfer_name));
    transfer_refused = 0;
  endtask

  // Count the latency of a report whose header cut another one from its first syndrome beat,
  // which waits until the cut report has ended and a context is free
  task automatic restart_latency();
    foreach (pending[i])
      if (pending[i].number == transfer_report && pending[i].cutting) begin
        $display("%0d report %0d first syndrome beat taken, %0d cycles after its header", cycle, transfer_report,
                 cycle - pending[i].header_cycle);
        pending[i].header_cycle = cycle;
      end
  endtask

  // Add one syndrome beat to its report's initial weight
  task automatic count_syndrome();
    foreach (pending[i])
      if (pending[i].number == transfer_report) begin
        pending[i].syndrome_beats++;
        pending[i].weight += $countones(dec_in_data);
      end
  endtask

  // Output stream: stability, stalls and accepted beats
  task automatic observe_flips();
    if (last_valid && !last_ready && last_rst_n && rst_n) begin
      if (dec_out_valid !== 1'b1)
        report_error("dec_out_valid fell before the beat was taken");
      else if (dec_out_data !== last_data || dec_out_last !== last_last)
        report_error($sformatf("flip beat changed while stalled: %08h to %08h", last_data, dec_out_data));
    end

    if (dec_out_valid === 1'b1 && !dec_out_ready) begin
      stalled_cycles++;
      foreach (pending[i]) pending[i].stalled++;
    end

    // Note a header held while dec_out_ready has stayed low since a list without gain ended
    if (after_no_gain && list_beats.size() == 0) begin
      if (dec_out_valid === 1'b1 && !dec_out_ready) follow_held = 1'b1;
      else if (dec_out_valid !== 1'b1 && dec_out_ready) after_no_gain = 1'b0;
    end

    if (rst_n && dec_out_valid === 1'b1 && dec_out_ready) take_beat(dec_out_data, dec_out_last);

    last_valid = dec_out_valid === 1'b1;
    last_ready = dec_out_ready;
    last_rst_n = rst_n;
    last_data = dec_out_data;
    last_last = dec_out_last;
  endtask

  // Check one flip beat against the list's own header
  task automatic take_beat(input logic [31:0] beat, input logic last);
    logic [1:0] status;
    int flips;
    int weight;

    if (list_beats.size() == 0) begin
      status = beat[9:8];
      flips = int'(beat[13:10]);
      weight = int'(beat[25:14]);
      if (pending.size() == 0)
        report_error($sformatf("flip list header %08h with no report outstanding", beat));
      else if (beat[7:0] != pending[0].sector)
        report_error($sformatf("flip list for sector %02h, but the oldest report is for sector %02h",
                               beat[7:0], pending[0].sector));
      if (beat[31:29] != 3'd0) report_error($sformatf("header %08h has bits 31:29 set", beat));
      if (flips > 9) report_error($sformatf("header %08h gives %0d flips", beat, flips));

      // Require a list without gain to be its header alone
      if (status == 2'd1 && beat[28]) begin
        if (flips != 0) report_error($sformatf("no-gain header %08h gives %0d flips, expected 0", beat, flips));
        if (!last) report_error($sformatf("no-gain header %08h without dec_out_last", beat));
      end
      check_header_fields(beat);
      if (status >= 2'd2 && (flips != 0 || weight != 0))
        report_error($sformatf("expired or malformed header %08h has flips or weight", beat));
      if (status == 2'd0 && weight != 0) report_error($sformatf("corrected header %08h has weight %0d", beat, weight));
      if (status == 2'd1 && weight == 0) report_error($sformatf("best-effort header %08h has weight 0", beat));
      list_total = 1 + (flips > 9 ? 5 : (flips + 1) / 2);
    end else begin
      flips = int'(list_beats[0][13:10]);
      if (beat[15:0] >= CODE_BITS) report_error($sformatf("flip beat %08h holds a position past the sector", beat));
      if (flips % 2 == 1 && list_beats.size() == list_total - 1) begin
        if (beat[31:16] != 16'hFFFF) report_error($sformatf("last flip beat %08h of an odd count is not padded", beat));
      end else if (beat[31:16] >= CODE_BITS) begin
        report_error($sformatf("flip beat %08h holds a position past the sector", beat));
      end
    end

    list_beats.push_back(beat);
    if (last != (list_beats.size() == list_total))
      report_error($sformatf("dec_out_last %0d on beat %0d of a %0d-beat list", last, list_beats.size(), list_total));
    if (last) finish_list();
  endtask

  // Check the kind and no-gain fields against the flips, the status and the bench's own W
  task automatic check_header_fields(input logic [31:0] beat);
    logic [1:0] status = beat[9:8];
    int         flips = int'(beat[13:10]);
    int         weight = int'(beat[25:14]);
    int         kind = int'(beat[27:26]);
    logic       no_gain = beat[28];
    int         initial_weight;

    // Accept kind 0 on a no-gain list only as the answer to a window without a valid combination
    if (no_gain && kind == 0 && (pending.size() == 0 || weight != pending[0].weight))
      report_error($sformatf("no-gain header %08h has kind 0 and a weight other than W", beat));
    else if (!no_gain && (kind == 0) != (flips == 0))
      report_error($sformatf("header %08h has kind %0d with %0d flips", beat, kind, flips));
    else if (!no_gain && kind > 0 && (flips < kind || flips > 3 * kind))
      report_error($sformatf("header %08h has %0d flips, outside %0d to %0d for kind %0d",
                             beat, flips, kind, 3 * kind, kind));
    if (no_gain && status != 2'd1)
      report_error($sformatf("header %08h has no gain set with status %0d", beat, status));
    if (status >= 2'd2 && (kind != 0 || no_gain))
      report_error($sformatf("expired or malformed header %08h has kind %0d, no gain %0d", beat, kind, no_gain));

    // Compare with the weight of the syndrome beats sent
    if (pending.size() == 0 || status >= 2'd2) return;
    if (pending[0].syndrome_beats != SYNDROME_BEATS) begin
      report_error($sformatf("header %08h answers report %0d, for which %0d syndrome beats were sent",
                             beat, pending[0].number, pending[0].syndrome_beats));
      return;
    end
    initial_weight = pending[0].weight;
    if (status == 2'd1 && no_gain != (weight >= initial_weight))
      report_error($sformatf("best-effort header %08h has no gain %0d with weight %0d and W %0d",
                             beat, no_gain, weight, initial_weight));
    if (initial_weight == 0 && (status != 2'd0 || flips != 0 || kind != 0 || no_gain))
      report_error($sformatf("header %08h answers report %0d with W 0, expected corrected, kind 0, no gain 0",
                             beat, pending[0].number));
    if (initial_weight > 0 && status == 2'd0 && kind == 0)
      report_error($sformatf("corrected header %08h has kind 0 for W %0d", beat, initial_weight));
  endtask

  // Close a list, measure its latency and compare it
  task automatic finish_list();
    report_t report;
    logic [31:0] header = list_beats[0];
    int latency;
    string fields;

    answered++;
    work_end = cycle;
    if (pending.size() == 0) begin
      list_beats.delete();
      return;
    end
    report = pending.pop_front();
    latency = cycle - report.header_cycle - report.stalled;
    if (latency > max_latency) max_latency = latency;
    header_counts[header[9:8]][header[27:26]][header[28]]++;

    // Count a list held with dec_out_ready low right behind a list without gain
    if (follow_held) begin
      no_gain_followed++;
      $display("%0d list for report %0d held with dec_out_ready low right behind a no-gain list",
               cycle, report.number);
    end
    follow_held = 1'b0;
    after_no_gain = header[9:8] == 2'd1 && header[28];
    fields = $sformatf("status %0d flips %0d weight %0d (W %0d) kind %0d no gain %0d",
                       header[9:8], header[13:10], header[25:14], report.weight, header[27:26], header[28]);
    $display("%0d list for report %0d received: sector %02h %s, latency %0d cycles%s%s",
             cycle, report.number, header[7:0], fields, latency,
             choose(report.stalled > 0, $sformatf(" (%0d stalled cycles not counted)", report.stalled), ""),
             choose(previous_list >= 0, $sformatf(", %0d cycles after the list before", cycle - previous_list), ""));
    previous_list = cycle;
    if (latency > LATENCY_LIMIT)
      report_error($sformatf("report %0d answered after %0d cycles", report.number, latency));
    compare_expected(report.number);
    list_beats.delete();
  endtask

  // Compare a finished list with the next one in expect.hex
  task automatic compare_expected(input int number);
    logic any_zero = 1'b0;
    int first;
    int length;

    if (expect_index > expect_last) begin
      report_error($sformatf("list for report %0d was not expected", number));
      return;
    end
    if (expect_lines[expect_index][35:32] == 4'd2) begin
      any_zero = 1'b1;
      expect_index++;
    end
    first = expect_index;
    while (expect_index <= expect_last && expect_lines[expect_index][35:32] == 4'd0) expect_index++;
    if (expect_index > expect_last || expect_lines[expect_index][35:32] != 4'd1) begin
      report_error($sformatf("expect.hex line %0d does not end a list", expect_index));
      expect_index = expect_last + 1;
      return;
    end
    expect_index++;
    length = expect_index - first;

    if (any_zero) begin
      if (list_beats[0][7:0] != expect_lines[first][7:0] || list_beats[0][9:8] != 2'd0 || list_beats[0][25:14] != 12'd0)
        report_error($sformatf("report %0d: header %08h, expected a zero-weight list for sector %02h",
                               number, list_beats[0], expect_lines[first][7:0]));
      return;
    end
    if (list_beats.size() != length)
      report_error($sformatf("report %0d: %0d beats, expected %0d", number, list_beats.size(), length));
    for (int i = 0; i < length && i < list_beats.size(); i++)
      if (list_beats[i] != expect_lines[first + i][31:0])
        report_error($sformatf("report %0d beat %0d: %08h, expected %08h",
                               number, i, list_beats[i], expect_lines[first + i][31:0]));
  endtask

  // Apply rst.hex and ready.hex entries that are due
  task automatic schedule_resets();
    while (rst_index <= rst_count && line_at(rst_lines[rst_index], 49) <= cycle) begin
      logic [1:0] which = rst_lines[rst_index][17:16];
      int length = int'(rst_lines[rst_index][15:0]);
      if (which[0]) begin
        rst_n <= 1'b0;
        clk_reset_active = 1'b1;
        if (cycle + length > clk_release_cycle) clk_release_cycle = cycle + length;
        $display("%0d clk reset for %0d cycles, %0d reports in flight dropped%s", cycle, length, pending.size(),
                 choose(list_beats.size() > 0, ", flip list cut", ""));
        pending.delete();
        list_beats.delete();
        previous_list = -1;
        close_refusals();
        transfer_report = 0;
        after_no_gain = 1'b0;
        follow_held = 1'b0;
      end
      if (which[1]) begin
        ring_reset_length[ring_asserts % 256] = length;
        ring_asserts <= ring_asserts + 1;
        $display("%0d ring reset for %0d ring_clk cycles", cycle, length);
      end
      rst_index++;
    end
    if (clk_reset_active && cycle >= clk_release_cycle) begin
      rst_n <= 1'b1;
      clk_reset_active = 1'b0;
      $display("%0d clk reset released", cycle);
    end

    while (ready_index <= ready_count && line_at(ready_lines[ready_index], 32) <= cycle) begin
      dec_out_ready <= ready_lines[ready_index][0];
      ready_index++;
    end
  endtask

  // Present the next detector word and decoder beat once due
  task automatic drive_inputs();
    if (!det_presenting && det_index <= det_count && line_at(det_lines[det_index], 105) <= cycle) begin
      det_presenting = 1'b1;
      det_first <= det_lines[det_index][73];
      det_last <= det_lines[det_index][72];
      det_sector <= det_lines[det_index][71:64];
      det_data <= det_lines[det_index][63:0];
    end
    det_valid <= det_presenting;

    if (!dec_presenting && dec_index <= dec_count && line_at(dec_lines[dec_index], 49) <= cycle) begin
      dec_presenting = 1'b1;
      dec_fresh = 1'b1;
      dec_in_first <= dec_lines[dec_index][17];
      dec_in_last <= dec_lines[dec_index][16];
      dec_in_data <= dec_lines[dec_index][15:0];
    end
    dec_in_valid <= dec_presenting;
  endtask

  // End the run after the drain, or at the watchdog
  task automatic check_end();
    if (!inputs_done && det_index > det_count && dec_index > dec_count && rst_index > rst_count && !clk_reset_active &&
        ring_asserts == ring_releases && ready_index > ready_count && ring_done) begin
      inputs_done = 1'b1;
      end_cycle = latest_at + drain > cycle + 100 ? latest_at + drain : cycle + 100;
      $display("%0d all inputs sent, running to cycle %0d", cycle, end_cycle);
    end
    if (inputs_done && cycle >= end_cycle) begin
      finish_run();
    end else if (cycle >= watchdog_cycle) begin
      report_error($sformatf("watchdog: run not finished by cycle %0d, %0d detector words and %0d decoder beats left",
                             watchdog_cycle, det_count - det_index + 1, dec_count - dec_index + 1));
      finish_run();
    end
  endtask

  // Report the watches and fail any that checked nothing
  task automatic check_watches();
    if (!bench_activity::watched) return;
    $display("power watch: %0d clock gates, %0d candidate banks, %0d idle cycles, %0d bank edges in reset",
             bench_activity::gate_watches, bench_activity::bank_watches, idle_cycles, bench_activity::bank_reset_edges);
    if (bench_activity::bank_watches != 8)
      report_error($sformatf("%0d candidate banks watched, expected 8", bench_activity::bank_watches));
    if (bench_activity::gate_watches != 7)
      report_error($sformatf("%0d clock gates watched, expected 7", bench_activity::gate_watches));
    if (idle_cycles == 0) report_error("no idle cycle in which to watch the clock gates");
    if (bench_activity::bank_reset_edges == 0) report_error("no candidate bank edge in reset to watch");
  endtask

  // Print the lists seen by status, kind and no gain
  task automatic print_header_counts();
    foreach (header_counts[status, kind, no_gain])
      if (header_counts[status][kind][no_gain] > 0)
        $display("lists with status %0d kind %0d no gain %0d: %0d",
                 status, kind, no_gain, header_counts[status][kind][no_gain]);
  endtask

  // Fail a header_flags run that missed a status, a kind, a no-gain value, a no-gain list of
  // each kind or a list held right behind a no-gain list
  task automatic check_header_cover();
    int status_seen [0:3] = '{default: 0};
    int kind_seen [0:3] = '{default: 0};
    int gain_seen [0:1] = '{default: 0};
    foreach (header_counts[status, kind, no_gain]) begin
      status_seen[status] += header_counts[status][kind][no_gain];
      kind_seen[kind] += header_counts[status][kind][no_gain];
      if (status == 1) gain_seen[no_gain] += header_counts[status][kind][no_gain];
    end
    foreach (status_seen[status])
      if (status_seen[status] == 0) report_error($sformatf("no list with status %0d", status));
    foreach (kind_seen[kind])
      if (kind_seen[kind] == 0) report_error($sformatf("no list of kind %0d", kind));
    foreach (gain_seen[no_gain])
      if (gain_seen[no_gain] == 0) report_error($sformatf("no best-effort list with no gain %0d", no_gain));
    for (int kind = 1; kind <= 3; kind++)
      if (header_counts[1][kind][1] == 0) report_error($sformatf("no no-gain list of kind %0d", kind));
    $display("no-gain lists followed by a list held with dec_out_ready low: %0d", no_gain_followed);
    if (no_gain_followed == 0) report_error("no list held with dec_out_ready low right behind a no-gain list");
  endtask

  function automatic int due_marked();
    int count = 0;
    for (int i = 1; i <= dec_count; i++) count += int'(dec_lines[i][50]);
    return count;
  endfunction

  // Run the closing checks and print the verdict
  task automatic finish_run();
    int total;
    if (closing) return;
    closing = 1'b1;
    if (errors + ring_errors >= ERROR_LIMIT) $display("%0d stopping after %0d errors", cycle, errors + ring_errors);
    if (loaded) begin
      close_refusals();
      if (list_beats.size() > 0) report_error($sformatf("flip list cut off after %0d beats", list_beats.size()));
      foreach (pending[i])
        report_error($sformatf("report %0d (sector %02h) never answered", pending[i].number, pending[i].sector));
      if (expect_index <= expect_last)
        report_error($sformatf("%0d expected beats never seen, from expect.hex line %0d",
                               expect_last - expect_index + 1, expect_index));
      check_watches();
      print_header_counts();
      if (test_name == "header_flags") check_header_cover();
      if (answered > 0) $display("FIGURE flip_latency_cycles %0d", max_latency);
      $display("decoder beats due at once: %0d checked, %0d refused", due_checked, due_refused);
      if (due_checked != due_marked())
        report_error($sformatf("%0d decoder beats due at once, but %0d were checked", due_marked(), due_checked));
      if (test_name == "workload") $display("FIGURE cycles %0d", work_end);
      $display("%s: %0d sectors, %0d reports, %0d lists, %0d ring frames, %0d stalled output cycles",
               test_name, sectors_sent, reports_taken, answered, ring_frames, stalled_cycles);
    end
    total = errors + ring_errors;
    finished = 1'b1;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  always @(posedge clk) begin
    if (loaded && !finished && errors + ring_errors >= ERROR_LIMIT) finish_run();
    if (loaded && !finished) begin
      check_reset_rules();
      if (!finished) observe_detector();
      if (!finished) observe_decoder();
      if (!finished) observe_flips();

      cycle++;
      if (cycle == 0) begin
        if (ring_errors > 0) finish_run();
        else set_watchdog();
        rst_n <= 1'b1;
        ring_hold <= 1'b0;
      end
      if (cycle >= 0 && !finished) begin
        schedule_resets();
        drive_inputs();
        check_end();
      end
    end
  end

  // Mark reset and idle for the watches on the falling edge, so that they read settled flags
  // on the rising one. A gate may stay open for a few edges after a reset ends or a flip list
  // goes out, so idle starts eight edges later.
  always @(negedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (!rst_n || pending.size() > 0 || list_beats.size() > 0) quiet_edges = 0;
    else quiet_edges++;
    bench_activity::in_reset = reset_edges >= 3;
    bench_activity::idle = quiet_edges >= 8 && !finished;
    if (bench_activity::idle) idle_cycles++;
  end

  // Release each ring reset after its length in ring_clk cycles
  always @(posedge ring_clk) begin
    if (ring_asserts != ring_releases) begin
      ring_reset_counted++;
      if (ring_reset_counted >= ring_reset_length[ring_releases % 256]) begin
        ring_reset_counted = 0;
        ring_releases <= ring_releases + 1;
      end
    end
  end

endmodule
