diff -ru a/rtl/buxton_iqe.sv b/rtl/buxton_iqe.sv
--- a/rtl/buxton_iqe.sv
+++ b/rtl/buxton_iqe.sv
@@ -179,6 +179,7 @@
   logic          wr_iq_head;
   logic [14:0]   wr_iq_head_value;
   logic [5:0]    wr_status_clear;
+  logic [1:0]    wr_count_clear;
   logic [2:0]    wr_ev_complete;
 
   // Status
@@ -495,6 +496,7 @@
     .wr_iq_head        (wr_iq_head),
     .wr_iq_head_value  (wr_iq_head_value),
     .wr_status_clear   (wr_status_clear),
+    .wr_count_clear    (wr_count_clear),
     .wr_ev_complete    (wr_ev_complete),
     .st_status         ({st_wre, st_flto, st_pro, st_queue_status}),
     .st_iq_stopped     (st_iq_stopped),
@@ -665,6 +667,8 @@
     .rst_n                  (reset_copy_scoreboard_n),
     .lite_reset_core_n      (lite_reset_core_n),
     .test_enable            (test_enable),
+    .lite_take              (lite_take),
+    .unmatched_clear        (wr_count_clear[0]),
     .quarantine             (quarantine),
     .timeout_tick           (timeout_tick),
     .cfg_ats_timeout        (cfg_ats_timeout),
@@ -908,6 +912,7 @@
     .test_enable       (test_enable),
     .lite_take         (lite_take),
     .pro_clear         (wr_status_clear[3]),
+    .dropped_clear     (wr_count_clear[1]),
     .cfg_prq_en        (cfg_prq_en),
     .cfg_prq_base      (cfg_prq_base),
     .cfg_prq_size      (cfg_prq_size),
@@ -959,6 +964,7 @@
     .test_enable        (test_enable),
     .lite_take          (lite_take),
     .flto_clear         (wr_status_clear[4]),
+    .dropped_clear      (wr_count_clear[1]),
     .cfg_flt_en         (cfg_flt_en),
     .cfg_flt_base       (cfg_flt_base),
     .cfg_flt_size       (cfg_flt_size),
diff -ru a/rtl/iqe_fault.sv b/rtl/iqe_fault.sv
--- a/rtl/iqe_fault.sv
+++ b/rtl/iqe_fault.sv
@@ -14,6 +14,7 @@
   input  logic          test_enable,
   input  logic          lite_take,
   input  logic          flto_clear,
+  input  logic          dropped_clear,
 
   input  logic          cfg_flt_en,
   input  logic [63:12]  cfg_flt_base,
@@ -358,7 +359,10 @@
       dropped_q <= '0;
     end else begin
       flto_q <= (stage_valid_q & cfg_flt_en & ~ring_room) | (flto_q & ~(flto_clear & lite_take));
-      if (drop && dropped_q != 16'hffff) begin
+      // A drop in the cycle of a clear counts after it.
+      if (dropped_clear && lite_take) begin
+        dropped_q <= 16'(drop);
+      end else if (drop && dropped_q != 16'hffff) begin
         dropped_q <= dropped_q + 16'd1;
       end
     end
diff -ru a/rtl/iqe_prq.sv b/rtl/iqe_prq.sv
--- a/rtl/iqe_prq.sv
+++ b/rtl/iqe_prq.sv
@@ -15,6 +15,7 @@
   input  logic          test_enable,
   input  logic          lite_take,
   input  logic          pro_clear,
+  input  logic          dropped_clear,
 
   input  logic          cfg_prq_en,
   input  logic [63:12]  cfg_prq_base,
@@ -339,7 +340,10 @@
       dropped_q <= '0;
     end else begin
       pro_q <= (stage_valid_q & cfg_prq_en & ~ring_room) | (pro_q & ~(pro_clear & lite_take));
-      if (drop && dropped_q != 16'hffff) begin
+      // A drop in the cycle of a clear counts after it.
+      if (dropped_clear && lite_take) begin
+        dropped_q <= 16'(drop);
+      end else if (drop && dropped_q != 16'hffff) begin
         dropped_q <= dropped_q + 16'd1;
       end
     end
diff -ru a/rtl/iqe_regs.sv b/rtl/iqe_regs.sv
--- a/rtl/iqe_regs.sv
+++ b/rtl/iqe_regs.sv
@@ -52,6 +52,7 @@
   output logic          wr_iq_head,
   output logic [14:0]   wr_iq_head_value,
   output logic [5:0]    wr_status_clear,
+  output logic [1:0]    wr_count_clear,
   output logic [2:0]    wr_ev_complete,
   // core-domain status
   input  logic [5:0]    st_status,
@@ -245,10 +246,13 @@
     if (!lite_reset_n) begin
       wr_iq_head <= 1'b0;
       wr_status_clear <= 6'd0;
+      wr_count_clear <= 2'd0;
       wr_ev_complete <= 3'd0;
     end else begin
       wr_iq_head <= write_effect && (aw_word == WORD_IQ_HEAD);
       wr_status_clear <= (write_effect && (aw_word == WORD_STATUS)) ? w_data[5:0] : 6'd0;
+      wr_count_clear[0] <= write_effect && (aw_word == WORD_UNMATCHED);
+      wr_count_clear[1] <= write_effect && (aw_word == WORD_DROPPED);
       for (int source = 0; source < 3; source++)
         wr_ev_complete[source] <= write_effect && (aw_word == WORD_EV_BASE + 10'(4 * source + 3)) && w_data[31];
     end
diff -ru a/rtl/iqe_scoreboard.sv b/rtl/iqe_scoreboard.sv
--- a/rtl/iqe_scoreboard.sv
+++ b/rtl/iqe_scoreboard.sv
@@ -14,6 +14,8 @@
   input  logic                  rst_n,
   input  logic                  lite_reset_core_n,
   input  logic                  test_enable,
+  input  logic                  lite_take,
+  input  logic                  unmatched_clear,
   input  logic                  quarantine,
   input  logic                  timeout_tick,
   input  logic [6:0]            cfg_ats_timeout,
@@ -245,7 +247,8 @@
   logic [16*BLOCKS-1:0]  port_hits [4];
   logic [3:0]            block_port_hit_q [BLOCKS];
   logic [3:0]            port_hit;
-  logic [2:0]            miss_count;
+  // The count of misses is kept as its own net, so that a count clear can take it without the sum.
+  (* keep *) logic [2:0] miss_count;
   logic [16:0]           unmatched_sum;
 
   // Completions from the issue unit
@@ -783,10 +786,13 @@
     end
   end
 
-  // The register-domain reset clears the count and keeps the entries.
+  // The register-domain reset clears the count and keeps the entries. A write to the count
+  // also clears it, and the misses of that cycle count after the clear.
   always_ff @(posedge clk) begin
     if (!rst_n || !lite_reset_core_n) begin
       st_unmatched <= '0;
+    end else if (unmatched_clear && lite_take) begin
+      st_unmatched <= 16'(miss_count);
     end else begin
       st_unmatched <= unmatched_sum[16] ? 16'hFFFF : unmatched_sum[15:0];
     end
