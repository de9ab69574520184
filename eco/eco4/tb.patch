--- a/tb/frp_tb.sv
+++ b/tb/frp_tb.sv
@@ -1189,7 +1189,7 @@
     axi_was_running = axi_running;
     clocking_known_last = clocking_known;
     if (clocking_known) begin
-      core_running = rst_core_n_last && !hold_model;
+      core_running = rst_core_n_last && !hold_model && !joint_before;
       if (joint_before)
         axi_running = 1'b0;
       else if (phase_model)
--- a/tb/frp_tb_tests.svh
+++ b/tb/frp_tb_tests.svh
@@ -1067,6 +1067,67 @@
         case_passed("R1");
     endtask
 
+    // a joint reset in which both inputs are sampled low at one edge only, E, in the given AXI phase
+    // With core_first the core reset input is low for five cycles, the AXI reset input joins it in the last of
+    // them, the core input is high from R = E+1 and the AXI input is sampled low at six edges. A record and a
+    // snoop offered from the first cycle after R are first accepted at R+4, and the record's resolve update
+    // reaches the BTB. Otherwise the roles of the inputs are swapped, and an AXI read offered in the reset is
+    // first accepted at R+6.
+    task joint_reset_one_edge(bit core_first, bit phase);
+      logic [35:0] area;
+      logic [31:0] data;
+      int          case_errors;
+      string       what;
+
+      case_errors = errors;
+      what = $sformatf("joint reset of one edge, %s input first, axi_phase %0d", core_first ? "core" : "AXI",
+                       phase);
+      area = region('h8C0 + 2 * core_first + phase);
+      set_ctrl(1'b1, 1'b1);
+      settle(100);
+      trace_retire_on = 1'b0;
+      retire_offered = 1'b0;
+      if (core_first)
+        core_reset_hold = 1'b1;
+      else
+        axi_reset_hold = 1'b1;
+      wait_cycles(5);
+      while (axi_phase !== phase)
+        tick();
+      if (!core_first)
+        void'(axi_read_start(REG_CTRL));
+      core_reset_hold = 1'b1;
+      axi_reset_hold = 1'b1;
+      // edge E, the only edge at which both inputs are sampled low
+      tick();
+      if (core_first)
+        core_reset_hold = 1'b0;
+      else
+        axi_reset_hold = 1'b0;
+      // edge R
+      tick();
+      if (core_first) begin
+        retire_record(branch(address_in(area, 12'h2C4), address_in(area, 12'h2F0), TYPE_JUMP, 1'b1));
+        snoop(region('h3380 + phase));
+      end
+      wait_cycles(4);
+      core_reset_hold = 1'b0;
+      axi_reset_hold = 1'b0;
+      wait_cycles(40);
+      check_release(what, core_first ? 4'b0110 : 4'b1000);
+      settle(100);
+      wait_fetch_ready();
+      settle(100);
+      axi_read(REG_CTRL, data);
+      expect_value($sformatf("%s: CTRL", what), data, 0);
+      if (core_first)
+        void'(probe_expect(address_in(area, 12'h2C0), 1'b1, address_in(area, 12'h2C4), TYPE_JUMP,
+                           address_in(area, 12'h2F0)));
+      check_counters(what);
+      if (errors == case_errors)
+        $display("%s: passed", what);
+    endtask
+
     task test_reset_joint();
       logic [31:0] data;
       logic [35:0] taught;
@@ -1154,6 +1215,9 @@
                            address_in(taught, 12'h7F0)));
         check_counters($sformatf("joint reset %0d", round));
       end
+      for (int order = 0; order < 2; order++)
+        for (int phase = 0; phase < 2; phase++)
+          joint_reset_one_edge(order == 0, phase);
       if (errors == start_errors) begin
         case_passed("S1");
         case_passed("L3");
