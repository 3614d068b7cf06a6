diff --git a/design.json b/design.json
index 98b5a3f..4432d67 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=reset_clk",
       "+test=reset_ring",
       "+test=ring_config",
-      "+test=triples"
+      "+test=triples",
+      "+test=header_flags"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/cooma_eepp_tb.sv b/tb/cooma_eepp_tb.sv
index 32a7afd..041e95b 100644
--- a/tb/cooma_eepp_tb.sv
+++ b/tb/cooma_eepp_tb.sv
@@ -9,6 +9,7 @@ module cooma_eepp_tb;
   localparam int CODE_BITS = 36864;
   localparam int REPORT_BEATS = 2557;
   localparam int ERROR_LIMIT = 20;
+  localparam int SYNDROME_BEATS = 252;
 
   typedef logic [111:0] line_t;
 
@@ -17,6 +18,8 @@ module cooma_eepp_tb;
     logic [7:0] sector;
     int         header_cycle;
     int         stalled;
+    int         syndrome_beats;
+    int         weight;
   } report_t;
 
   // Clocks and resets
@@ -152,6 +155,7 @@ module cooma_eepp_tb;
   logic [31:0] last_data = '0;
   logic        last_last = 1'b0;
   int          stalled_cycles = 0;
+  int          header_counts [0:3][0:3][0:1];
 
   ring_player ring (
     .ring_clk   (ring_clk),
@@ -327,10 +331,11 @@ module cooma_eepp_tb;
       reports_taken++;
       transfer_report = reports_taken;
       transfer_beats = 0;
-      pending.push_back('{reports_taken, dec_in_data[7:0], cycle, 0});
+      pending.push_back('{reports_taken, dec_in_data[7:0], cycle, 0, 0, 0});
       $display("%0d report %0d header taken, sector %02h", cycle, reports_taken, dec_in_data[7:0]);
     end
     transfer_beats++;
+    if (transfer_report != 0 && transfer_beats >= 2 && transfer_beats <= SYNDROME_BEATS + 1) count_syndrome();
     if (dec_in_last) begin
       if (transfer_report == 0)
         $display("%0d transfer without header sent, %0d beats", cycle, transfer_beats);
@@ -345,6 +350,15 @@ module cooma_eepp_tb;
     work_end = cycle;
   endtask
 
+  // Add one syndrome beat to its report's initial weight
+  task automatic count_syndrome();
+    foreach (pending[i])
+      if (pending[i].number == transfer_report) begin
+        pending[i].syndrome_beats++;
+        pending[i].weight += $countones(dec_in_data);
+      end
+  endtask
+
   // Output stream: stability, stalls and accepted beats
   task automatic observe_flips();
     if (last_valid && !last_ready && last_rst_n && rst_n) begin
@@ -383,8 +397,9 @@ module cooma_eepp_tb;
       else if (beat[7:0] != pending[0].sector)
         report_error($sformatf("flip list for sector %02h, but the oldest report is for sector %02h",
                                beat[7:0], pending[0].sector));
-      if (beat[31:26] != 6'd0) report_error($sformatf("header %08h has bits 31:26 set", beat));
+      if (beat[31:29] != 3'd0) report_error($sformatf("header %08h has bits 31:29 set", beat));
       if (flips > 9) report_error($sformatf("header %08h gives %0d flips", beat, flips));
+      check_header_fields(beat);
       if (status >= 2'd2 && (flips != 0 || weight != 0))
         report_error($sformatf("expired or malformed header %08h has flips or weight", beat));
       if (status == 2'd0 && weight != 0) report_error($sformatf("corrected header %08h has weight %0d", beat, weight));
@@ -406,11 +421,49 @@ module cooma_eepp_tb;
     if (last) finish_list();
   endtask
 
+  // Check the kind and no-gain fields against the flips, the status and the bench's own W
+  task automatic check_header_fields(input logic [31:0] beat);
+    logic [1:0] status = beat[9:8];
+    int         flips = int'(beat[13:10]);
+    int         weight = int'(beat[25:14]);
+    int         kind = int'(beat[27:26]);
+    logic       no_gain = beat[28];
+    int         initial_weight;
+
+    if ((kind == 0) != (flips == 0))
+      report_error($sformatf("header %08h has kind %0d with %0d flips", beat, kind, flips));
+    else if (kind > 0 && (flips < kind || flips > 3 * kind))
+      report_error($sformatf("header %08h has %0d flips, outside %0d to %0d for kind %0d",
+                             beat, flips, kind, 3 * kind, kind));
+    if (no_gain && status != 2'd1)
+      report_error($sformatf("header %08h has no gain set with status %0d", beat, status));
+    if (status >= 2'd2 && (kind != 0 || no_gain))
+      report_error($sformatf("expired or malformed header %08h has kind %0d, no gain %0d", beat, kind, no_gain));
+
+    // Compare with the weight of the syndrome beats sent
+    if (pending.size() == 0 || status >= 2'd2) return;
+    if (pending[0].syndrome_beats != SYNDROME_BEATS) begin
+      report_error($sformatf("header %08h answers report %0d, for which %0d syndrome beats were sent",
+                             beat, pending[0].number, pending[0].syndrome_beats));
+      return;
+    end
+    initial_weight = pending[0].weight;
+    if (status == 2'd1 && no_gain != (weight >= initial_weight))
+      report_error($sformatf("best-effort header %08h has no gain %0d with weight %0d and W %0d",
+                             beat, no_gain, weight, initial_weight));
+    if (initial_weight == 0 && (status != 2'd0 || flips != 0 || kind != 0 || no_gain))
+      report_error($sformatf("header %08h answers report %0d with W 0, expected corrected, kind 0, no gain 0",
+                             beat, pending[0].number));
+    if (initial_weight > 0 && status == 2'd0 && kind == 0)
+      report_error($sformatf("corrected header %08h has kind 0 for W %0d", beat, initial_weight));
+  endtask
+
   // Close a list, measure its latency and compare it
   task automatic finish_list();
     report_t report;
     logic [31:0] header = list_beats[0];
     int latency;
+    string fields;
 
     answered++;
     work_end = cycle;
@@ -421,8 +474,11 @@ module cooma_eepp_tb;
     report = pending.pop_front();
     latency = cycle - report.header_cycle - report.stalled;
     if (latency > max_latency) max_latency = latency;
-    $display("%0d list for report %0d received: sector %02h status %0d flips %0d weight %0d, latency %0d cycles%s",
-             cycle, report.number, header[7:0], header[9:8], header[13:10], header[25:14], latency,
+    header_counts[header[9:8]][header[27:26]][header[28]]++;
+    fields = $sformatf("status %0d flips %0d weight %0d (W %0d) kind %0d no gain %0d",
+                       header[9:8], header[13:10], header[25:14], report.weight, header[27:26], header[28]);
+    $display("%0d list for report %0d received: sector %02h %s, latency %0d cycles%s",
+             cycle, report.number, header[7:0], fields, latency,
              choose(report.stalled > 0, $sformatf(" (%0d stalled cycles not counted)", report.stalled), ""));
     if (latency > LATENCY_LIMIT)
       report_error($sformatf("report %0d answered after %0d cycles", report.number, latency));
@@ -552,6 +608,32 @@ module cooma_eepp_tb;
     if (bench_activity::bank_reset_edges == 0) report_error("no candidate bank edge in reset to watch");
   endtask
 
+  // Print the lists seen by status, kind and no gain
+  task automatic print_header_counts();
+    foreach (header_counts[status, kind, no_gain])
+      if (header_counts[status][kind][no_gain] > 0)
+        $display("lists with status %0d kind %0d no gain %0d: %0d",
+                 status, kind, no_gain, header_counts[status][kind][no_gain]);
+  endtask
+
+  // Fail a header_flags run that missed a status, a kind or a no-gain value
+  task automatic check_header_cover();
+    int status_seen [0:3] = '{default: 0};
+    int kind_seen [0:3] = '{default: 0};
+    int gain_seen [0:1] = '{default: 0};
+    foreach (header_counts[status, kind, no_gain]) begin
+      status_seen[status] += header_counts[status][kind][no_gain];
+      kind_seen[kind] += header_counts[status][kind][no_gain];
+      if (status == 1) gain_seen[no_gain] += header_counts[status][kind][no_gain];
+    end
+    foreach (status_seen[status])
+      if (status_seen[status] == 0) report_error($sformatf("no list with status %0d", status));
+    foreach (kind_seen[kind])
+      if (kind_seen[kind] == 0) report_error($sformatf("no list of kind %0d", kind));
+    foreach (gain_seen[no_gain])
+      if (gain_seen[no_gain] == 0) report_error($sformatf("no best-effort list with no gain %0d", no_gain));
+  endtask
+
   // Run the closing checks and print the verdict
   task automatic finish_run();
     int total;
@@ -566,6 +648,8 @@ module cooma_eepp_tb;
         report_error($sformatf("%0d expected beats never seen, from expect.hex line %0d",
                                expect_last - expect_index + 1, expect_index));
       check_watches();
+      print_header_counts();
+      if (test_name == "header_flags") check_header_cover();
       if (answered > 0) $display("FIGURE flip_latency_cycles %0d", max_latency);
       if (test_name == "workload") $display("FIGURE cycles %0d", work_end);
       $display("%s: %0d sectors, %0d reports, %0d lists, %0d ring frames, %0d stalled output cycles",
