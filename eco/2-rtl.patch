diff --git a/rtl/cooma_eepp.sv b/rtl/cooma_eepp.sv
index d98d0b4..61a1996 100644
--- a/rtl/cooma_eepp.sv
+++ b/rtl/cooma_eepp.sv
@@ -536,6 +536,7 @@ module cooma_eepp #(
     .rst_n         (main_rst_n),
     .search_done   (search_done),
     .search_ctx    (run_ctx),
+    .search_w      (run_w),
     .done_status   (done_status),
     .done_weight   (done_weight),
     .done_count    (done_count),
diff --git a/rtl/flip_tx.sv b/rtl/flip_tx.sv
index a8a2b51..43b36aa 100644
--- a/rtl/flip_tx.sv
+++ b/rtl/flip_tx.sv
@@ -5,6 +5,7 @@ module flip_tx (
   input  logic                 rst_n,
   input  logic                 search_done,
   input  logic                 search_ctx,
+  input  logic [11:0]          search_w,
   input  logic [1:0]           done_status,
   input  logic [11:0]          done_weight,
   input  logic [1:0]           done_count,
@@ -31,6 +32,7 @@ module flip_tx (
   logic [1:0][1:0]       held_status;
   logic [1:0][11:0]      held_weight;
   logic [1:0][1:0]       held_count;
+  logic [1:0]            held_no_gain;
   logic [1:0][2:0][15:0] held_pos;
   logic [1:0][2:0][2:0]  held_mask;
   logic                  send_ctx;
@@ -60,12 +62,14 @@ module flip_tx (
         held_status[ctx] <= done_status;
         held_weight[ctx] <= done_weight;
         held_count[ctx] <= done_count;
+        held_no_gain[ctx] <= done_status == 2'd1 && done_weight >= search_w;
         held_pos[ctx] <= done_pos;
         held_mask[ctx] <= done_mask;
       end else if (rx_res_valid && rx_res_ctx == 1'(ctx)) begin
         held_status[ctx] <= rx_res_status;
         held_weight[ctx] <= '0;
         held_count[ctx] <= '0;
+        held_no_gain[ctx] <= 1'b0;
       end
     end
   end
@@ -110,7 +114,7 @@ module flip_tx (
   // Header beat
   logic [31:0] header;
 
-  assign header = {6'b0, held_weight[send_ctx], flip_total, held_status[send_ctx], ctx_sector[send_ctx]};
+  assign header = {3'b0, held_no_gain[send_ctx], held_count[send_ctx], held_weight[send_ctx], flip_total, held_status[send_ctx], ctx_sector[send_ctx]};
 
   // Output beats
   logic                   advance;
