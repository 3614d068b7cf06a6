diff --git a/rtl/flip_tx.sv b/rtl/flip_tx.sv
index 43b36aa..f5cd4c3 100644
--- a/rtl/flip_tx.sv
+++ b/rtl/flip_tx.sv
@@ -111,10 +111,15 @@ module flip_tx (
     end
   end
 
+  // A best-effort list that lowers no weight is sent as its header alone, with no flipped bits
+  logic [3:0] flips_sent;
+
+  assign flips_sent = held_no_gain[send_ctx] ? 4'd0 : flip_total;
+
   // Header beat
   logic [31:0] header;
 
-  assign header = {3'b0, held_no_gain[send_ctx], held_count[send_ctx], held_weight[send_ctx], flip_total, held_status[send_ctx], ctx_sector[send_ctx]};
+  assign header = {3'b0, held_no_gain[send_ctx], held_count[send_ctx], held_weight[send_ctx], flips_sent, held_status[send_ctx], ctx_sector[send_ctx]};
 
   // Output beats
   logic                   advance;
@@ -137,8 +142,8 @@ module flip_tx (
         beats_left <= beats_left - 3'd1;
       end else if (start) begin
         dec_out_valid <= 1'b1;
-        dec_out_last <= flip_total == '0;
-        beats_left <= 3'((flip_total + 4'd1) >> 1);
+        dec_out_last <= flips_sent == '0;
+        beats_left <= 3'((flips_sent + 4'd1) >> 1);
       end else begin
         dec_out_valid <= 1'b0;
         dec_out_last <= 1'b0;
