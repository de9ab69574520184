--- a/rtl/frp.sv
+++ b/rtl/frp.sv
@@ -417,6 +417,7 @@
     .rst_n           (core_rst_n),
     .scan_en         (scan_en),
     .ctrl_epoch      (ctrl_epoch),
+    .ctrl_threshold  (ctrl_threshold),
     .store_init_busy (store_init_busy),
     .sweep_busy      (sweep_busy),
     .epoch_change    (epoch_change),
--- a/rtl/frp_fp_store.sv
+++ b/rtl/frp_fp_store.sv
@@ -3,6 +3,7 @@
   input  logic          rst_n,
   input  logic          scan_en,
   input  logic [3:0]    ctrl_epoch,
+  input  logic [1:0]    ctrl_threshold,
 
   output logic          store_init_busy,
   output logic          sweep_busy,
@@ -110,11 +111,15 @@
 
   // tag check and decrement
   logic [33:0] tag_word;
+  logic        tag_match;
   logic        tag_hit;
   logic [1:0]  confidence;
   logic [33:0] decremented_tag;
 
-  assign tag_hit = tag_word[33] && tag_word[26:0] == held_region[35:9] && tag_word[30:27] == epoch;
+  // A close takes its own region's footprint below the replay threshold for one of another region, and so
+  // rebuilds it.
+  assign tag_match = tag_word[33] && tag_word[26:0] == held_region[35:9] && tag_word[30:27] == epoch;
+  assign tag_hit = tag_match && !(held_close && tag_word[32:31] < ctrl_threshold);
   assign confidence = tag_word[32:31] - 2'd1;
   assign decremented_tag = {confidence != 2'd0, confidence, tag_word[30:0]};
 
