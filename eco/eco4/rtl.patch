--- a/rtl/frp_clocking.sv
+++ b/rtl/frp_clocking.sv
@@ -60,8 +60,10 @@
     end
   end
 
+  // The hold is set only at the edge after the first cycle of a joint reset, so the core reset is also held
+  // low at that edge, when the core reset input may already be high.
   always_ff @(posedge clk) begin
-    core_rst_n <= rst_core_n && !axi_hold;
+    core_rst_n <= rst_core_n && !axi_hold && !joint_reset;
   end
 
 endmodule
