diff -ruN a/rtl/frp.sv b/rtl/frp.sv
--- a/rtl/frp.sv
+++ b/rtl/frp.sv
@@ -76,6 +76,7 @@
   // control registers
   logic        ctrl_capture;
   logic        ctrl_replay;
+  logic [1:0]  ctrl_threshold;
   logic [3:0]  ctrl_epoch;
   logic        counter_clear;
   logic        init_busy;
@@ -112,6 +113,7 @@
     .s_axi_rresp    (s_axi_rresp),
     .ctrl_capture   (ctrl_capture),
     .ctrl_replay    (ctrl_replay),
+    .ctrl_threshold (ctrl_threshold),
     .ctrl_epoch     (ctrl_epoch),
     .counter_clear  (counter_clear),
     .status_init    (init_busy),
@@ -398,6 +400,7 @@
   logic              replay_grant;
   logic [3:0]        epoch;
   logic [31:0]       read_tag;
+  logic [1:0]        read_confidence;
   logic [255:0]      read_slots;
 
   frp_fp_store u_fp_store (
@@ -417,6 +420,7 @@
     .replay_index    (replay_index),
     .replay_grant    (replay_grant),
     .read_tag        (read_tag),
+    .read_confidence (read_confidence),
     .read_slots      (read_slots),
     .op_valid        (op_valid),
     .op_close        (op_close),
@@ -442,6 +446,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .ctrl_replay     (ctrl_replay),
+    .ctrl_threshold  (ctrl_threshold),
     .store_init_busy (store_init_busy),
     .sweep_busy      (sweep_busy),
     .epoch_change    (epoch_change),
@@ -452,6 +457,7 @@
     .replay_index    (replay_index),
     .replay_grant    (replay_grant),
     .read_tag        (read_tag),
+    .read_confidence (read_confidence),
     .read_slots      (read_slots),
     .clear_valid     (clear_valid),
     .clear_region    (clear_region),
diff -ruN a/rtl/frp_axi_regs.sv b/rtl/frp_axi_regs.sv
--- a/rtl/frp_axi_regs.sv
+++ b/rtl/frp_axi_regs.sv
@@ -26,6 +26,7 @@
 
   output logic              ctrl_capture,
   output logic              ctrl_replay,
+  output logic [1:0]        ctrl_threshold,
   output logic [3:0]        ctrl_epoch,
   output logic              counter_clear,
   input  logic              status_init,
@@ -104,12 +105,14 @@
     if (!axi_rst_n) begin
       ctrl_capture <= 1'b0;
       ctrl_replay <= 1'b0;
+      ctrl_threshold <= 2'd0;
       ctrl_epoch <= 4'd0;
       counter_clear <= 1'b0;
     end else begin
       if (lane0_write && write_word == CTRL_WORD) begin
         ctrl_capture <= write_data[0];
         ctrl_replay <= write_data[1];
+        ctrl_threshold <= write_data[3:2];
       end
       if (lane0_write && write_word == EPOCH_WORD) begin
         ctrl_epoch <= write_data;
@@ -129,7 +132,7 @@
   always_comb begin
     read_value = 32'd0;
     case (s_axi_araddr[11:2])
-      CTRL_WORD: read_value[1:0] = {ctrl_replay, ctrl_capture};
+      CTRL_WORD: read_value[3:0] = {ctrl_threshold, ctrl_replay, ctrl_capture};
       EPOCH_WORD: read_value[3:0] = ctrl_epoch;
       STATUS_WORD: read_value[1:0] = {status_sweep, status_init};
       INFO_WORD: read_value[7:0] = 8'(REPLAY_ENTRIES);
diff -ruN a/rtl/frp_fp_store.sv b/rtl/frp_fp_store.sv
--- a/rtl/frp_fp_store.sv
+++ b/rtl/frp_fp_store.sv
@@ -18,6 +18,7 @@
   input  logic [8:0]    replay_index,
   output logic          replay_grant,
   output logic [31:0]   read_tag,
+  output logic [1:0]    read_confidence,
   output logic [255:0]  read_slots,
 
   input  logic          op_valid,
@@ -318,6 +319,7 @@
   end
 
   assign read_tag = {tag_word[33], tag_word[30:0]};
+  assign read_confidence = tag_word[32:31];
 
   always_ff @(posedge clk) begin
     tag_word <= ({34{tag_select[0]}} & tag_rdata[0]) | ({34{tag_select[1]}} & tag_rdata[1]);
diff -ruN a/rtl/frp_replay.sv b/rtl/frp_replay.sv
--- a/rtl/frp_replay.sv
+++ b/rtl/frp_replay.sv
@@ -2,6 +2,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               ctrl_replay,
+  input  logic [1:0]         ctrl_threshold,
   input  logic               store_init_busy,
   input  logic               sweep_busy,
   input  logic               epoch_change,
@@ -14,6 +15,7 @@
   output logic [8:0]         replay_index,
   input  logic               replay_grant,
   input  logic [31:0]        read_tag,
+  input  logic [1:0]         read_confidence,
   input  logic [255:0]       read_slots,
 
   input  logic               clear_valid,
@@ -118,14 +120,20 @@
 
   // tag check and transport
   logic         tag_match;
+  logic         tag_pass;
+  logic         confident;
   logic         pass;
   logic         unpacking;
   logic [1:0]   pair;
   logic [255:0] frame;
 
   assign tag_match = read_tag[31] && read_tag[26:0] == replay_region[35:9] && read_tag[30:27] == epoch;
-  assign pass = reading[2] && tag_match && !cancel;
+  assign tag_pass = reading[2] && tag_match && !cancel;
+  assign confident = read_confidence >= ctrl_threshold;
+  assign pass = tag_pass && confident;
 
+  // The frame and the slot pair follow the tag check alone, which leaves their enables as they were. Only
+  // unpacking, the event and so every insert wait for the threshold.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       unpacking <= 1'b0;
@@ -133,13 +141,13 @@
       ev_fp_replay <= 1'b0;
     end else begin
       unpacking <= pass || (unpacking && pair != 2'd3 && !cancel);
-      pair <= pass ? 2'd0 : pair + 2'd1;
+      pair <= tag_pass ? 2'd0 : pair + 2'd1;
       ev_fp_replay <= pass;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (pass) begin
+    if (tag_pass) begin
       frame <= read_slots;
     end
   end
