diff -ruN a/tb/frp_tb.sv b/tb/frp_tb.sv
--- a/tb/frp_tb.sv
+++ b/tb/frp_tb.sv
@@ -784,6 +784,8 @@
     stored = store[area[8:0]];
     if (!stored.valid || stored.tag != area[35:9] || stored.epoch != core_epoch)
       return;
+    if (stored.confidence < ctrl_model[3:2])
+      return;
     expected[CNT_FP_REPLAYS]++;
     slots = 0;
     for (int k = 0; k < 8; k++)
@@ -886,7 +888,7 @@
   // register model
   function automatic logic [31:0] register_mask(logic [11:0] address);
     if (address == REG_CTRL)
-      return 32'h3;
+      return 32'hF;
     if (address == REG_EPOCH)
       return 32'hF;
     return 32'h0;
@@ -917,6 +919,14 @@
         exact[CNT_DROPPED] = 1'b0;
         exact[CNT_CONF_INVALS] = 1'b0;
       end
+      // A read is judged by the threshold in force at its tag check, some cycles after the region entry, so a
+      // change just after an entry leaves that read's outcome open.
+      if (value[3:2] != ctrl_model[3:2] && cycle - last_entry_cycle < 24) begin
+        exact[CNT_FP_REPLAYS] = 1'b0;
+        exact[CNT_DRAINS] = 1'b0;
+        replay_trusted = 1'b0;
+        forget_undrained();
+      end
       ctrl_model = value;
       ctrl_history.push_back(change);
       capture_on = value[0];
@@ -1762,6 +1772,7 @@
       "review":      runner.test_review();
       "workload":    runner.test_workload();
       "random":      runner.test_random();
+      "threshold":   runner.test_threshold();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/frp_tb_tests.svh b/tb/frp_tb_tests.svh
--- a/tb/frp_tb_tests.svh
+++ b/tb/frp_tb_tests.svh
@@ -669,10 +669,15 @@
       expect_value("CTRL after a write to lanes 3:1", data, 0);
       axi_write(REG_CTRL, 32'hFFFF_FFFF, 4'h1);
       axi_read(REG_CTRL, data);
-      expect_value("CTRL after a write to lane 0", data, 3);
+      expect_value("CTRL after a write to lane 0", data, 'hF);
       axi_write(REG_CTRL, 32'hFFFF_FFFF);
       axi_read(REG_CTRL, data);
-      expect_value("CTRL reserved bits", data, 3);
+      expect_value("CTRL reserved bits", data, 'hF);
+
+      // threshold back to 0 for the traffic below
+      axi_write(REG_CTRL, 32'h3);
+      axi_read(REG_CTRL, data);
+      expect_value("CTRL with threshold 0", data, 3);
       axi_write(REG_EPOCH, 32'hFFFF_FFF5);
       axi_read(REG_EPOCH, data);
       expect_value("EPOCH reserved bits", data, 5);
@@ -2074,4 +2079,259 @@
       axi_read(REG_INFO, data);
     endtask
 
+    // replay threshold
+    function void case_result(string id, int start_errors);
+      if (errors == start_errors)
+        case_passed(id);
+      else
+        $display("CASE %s failed", id);
+    endfunction
+
+    task set_threshold(logic [1:0] threshold);
+      axi_write(REG_CTRL, {28'h0, threshold, 2'b11});
+      wait_cycles(12);
+    endtask
+
+    // two slots, with the confidence lowered from 3 by replayed mispredictions that store nothing themselves
+    function void build_confident(logic [35:0] area, int confidence);
+      logic [47:0] pc;
+      build_footprint(area, 2);
+      pc = address_in(area, 12'hF04);
+      repeat (3 - confidence)
+        retire_record(branch(pc, far_target(pc), TYPE_IND_JUMP, 1'b1, 1'b1), 6);
+    endfunction
+
+    function void probe_confident(logic [35:0] area, bit hit);
+      for (int k = 0; k < 2; k++)
+        void'(probe_expect(block_of(slot_pc(area, k)), hit, slot_pc(area, k), slot_type(k), slot_target(area, k),
+                           1'b1));
+    endfunction
+
+    // The region is entered from a bank-0 loop that hits nothing, so both inserts stay in the buffer and each
+    // probe that hits counts in REPLAY_HITS.
+    task replay_held(logic [35:0] area, bit pass, string id);
+      int unsigned replays;
+      int unsigned replay_hits;
+      int unsigned entries;
+      read_counter(CNT_FP_REPLAYS, replays);
+      read_counter(CNT_REPLAY_HITS, replay_hits);
+      read_counter(CNT_REGION_ENTRIES, entries);
+      hold_bank0(address_in(area, 12'h000));
+      wait_cycles(24);
+      probe_confident(area, pass);
+      wait_probes();
+      stop_traffic();
+      counter_delta(CNT_FP_REPLAYS, replays, pass, id);
+      counter_delta(CNT_REPLAY_HITS, replay_hits, pass ? 2 : 0, id);
+      counter_delta(CNT_REGION_ENTRIES, entries, 1, id);
+      settle(60);
+    endtask
+
+    task test_threshold();
+      logic [31:0] data;
+      logic [35:0] area;
+      logic [35:0] other;
+      int          start_errors;
+      int          group_errors;
+      int unsigned replays;
+      int unsigned entries;
+      int          new_seen;
+      int          old_seen;
+
+      power_up();
+      set_ctrl(1'b1, 1'b1);
+
+      // footprints of confidence 1 to 3 for each threshold
+      for (int threshold = 0; threshold < 4; threshold++)
+        for (int confidence = 1; confidence <= 3; confidence++)
+          build_confident(region('hE00 + 3 * threshold + confidence - 1), confidence);
+      check_counters("threshold footprints");
+      for (int threshold = 0; threshold < 4; threshold++)
+        for (int confidence = 1; confidence <= 3; confidence++)
+          if (store[9'('hE00 + 3 * threshold + confidence - 1)].confidence != 2'(confidence))
+            fail($sformatf("bench footprint of confidence %0d built with %0d", confidence,
+                           store[9'('hE00 + 3 * threshold + confidence - 1)].confidence));
+
+      // each threshold against each confidence
+      group_errors = errors;
+      for (int threshold = 0; threshold < 4; threshold++) begin
+        set_threshold(2'(threshold));
+        for (int confidence = 1; confidence <= 3; confidence++) begin
+          string id;
+          id = $sformatf("TH-A threshold %0d confidence %0d", threshold, confidence);
+          if (confidence < threshold)
+            id = {id, " inserts nothing"};
+          else
+            id = {id, " inserts both slots"};
+          start_errors = errors;
+          replay_held(region('hE00 + 3 * threshold + confidence - 1), confidence >= threshold, id);
+          case_result(id, start_errors);
+        end
+      end
+      check_counters("thresholds against confidences");
+      case_result("TH-B FP_REPLAYS and REPLAY_HITS over passing and failing reads", group_errors);
+
+      // a read that fails the threshold leaves its region on the recent-replay list
+      start_errors = errors;
+      area = region('hE10);
+      other = region('hE11);
+      build_confident(area, 1);
+      check_counters("recent list footprint");
+      set_threshold(2'd2);
+      read_counter(CNT_FP_REPLAYS, replays);
+      read_counter(CNT_REGION_ENTRIES, entries);
+      enter_and_wait(area);
+      set_threshold(2'd0);
+      enter_and_wait(other);
+      enter_and_wait(area);
+      probe_confident(area, 1'b0);
+      wait_idle();
+      counter_delta(CNT_REGION_ENTRIES, entries, 3, "TH-C re-entry after a failed read");
+      counter_delta(CNT_FP_REPLAYS, replays, 0, "TH-C re-entry after a failed read");
+      if (!on_recent(area))
+        fail("TH-C bench list lost the region");
+
+      // three more granted reads push the region out
+      for (int i = 0; i < 3; i++)
+        enter_and_wait(region('hE12 + i));
+      if (on_recent(area))
+        fail("TH-C bench list still holds the region");
+      enter_and_wait(area);
+      probe_confident(area, 1'b1);
+      wait_idle();
+      counter_delta(CNT_REGION_ENTRIES, entries, 7, "TH-C re-entry off the list");
+      counter_delta(CNT_FP_REPLAYS, replays, 1, "TH-C re-entry off the list");
+      check_counters("recent list");
+      case_result("TH-C failed read keeps its region on the recent-replay list", start_errors);
+
+      // writes without lane 0 leave the field alone
+      start_errors = errors;
+      area = region('hE18);
+      other = region('hE19);
+      build_confident(area, 1);
+      build_confident(other, 1);
+      check_counters("lane footprints");
+      set_threshold(2'd2);
+      axi_write(REG_CTRL, 32'hFFFF_FF07, 4'hE);
+      axi_read(REG_CTRL, data);
+      expect_value("TH-E CTRL after a write to lanes 3:1", data, 'hB);
+      axi_write(REG_CTRL, 32'hFFFF_FF07, 4'h0);
+      axi_read(REG_CTRL, data);
+      expect_value("TH-E CTRL after a write with no lanes", data, 'hB);
+      wait_cycles(12);
+      replay_held(area, 1'b0, "TH-E threshold 2 kept");
+      axi_write(REG_CTRL, 32'hFFFF_FF07, 4'h1);
+      axi_read(REG_CTRL, data);
+      expect_value("TH-E CTRL after a write to lane 0", data, 'h7);
+      wait_cycles(12);
+      replay_held(other, 1'b1, "TH-E threshold 1 written");
+      axi_write(REG_CTRL, 32'hFFFF_FFFF);
+      axi_read(REG_CTRL, data);
+      expect_value("TH-E CTRL after all ones", data, 'hF);
+      axi_write(REG_CTRL, 32'h0000_000F, 4'h2);
+      axi_read(REG_CTRL, data);
+      expect_value("TH-E CTRL after a write to lane 1", data, 'hF);
+      check_counters("lanes");
+      case_result("TH-E byte lane 0 strobe and read-back", start_errors);
+
+      // A threshold written while a replay is in progress. The lookup that enters the region is accepted at
+      // edge E and the tag word, with the store port free, is checked in the cycle that ends at edge E+5. The
+      // threshold written at AXI edge W is in force from the core cycle after W, so it decides the read when
+      // W <= E+4 and the old value decides it when W >= E+5.
+      start_errors = errors;
+      new_seen = 0;
+      old_seen = 0;
+      for (int i = 0; i < 16; i++)
+        build_confident(region('hE20 + i), 2);
+      check_counters("write during replay footprints");
+      for (int i = 0; i < 16; i++) begin
+        logic [1:0]  old_threshold;
+        logic [1:0]  new_threshold;
+        int          id;
+        int          write_id;
+        int          case_errors;
+        int unsigned write_edge;
+        int unsigned entry_edge;
+        bit          new_value;
+        bit          pass;
+        string       what;
+        area = region('hE20 + i);
+        old_threshold = i < 8 ? 2'd3 : 2'd0;
+        new_threshold = i < 8 ? 2'd0 : 2'd3;
+        set_threshold(old_threshold);
+        case_errors = errors;
+        read_counter(CNT_FP_REPLAYS, replays);
+        while (axi_phase !== 1'(i % 2))
+          tick();
+        id = probe(address_in(area, 12'hFE0));
+        wait_cycles(i % 8 / 2);
+        write_id = axi_write_start(REG_CTRL, {28'h0, new_threshold, 2'b11});
+        axi_wait(write_id);
+        wait_cycles(24);
+        entry_edge = probe_accepted[id];
+        write_edge = ctrl_history[ctrl_history.size() - 1].edge_number;
+        new_value = write_edge <= entry_edge + 4;
+        pass = 2 >= (new_value ? new_threshold : old_threshold);
+        if (write_edge == entry_edge + 4)
+          new_seen++;
+        if (write_edge == entry_edge + 5)
+          old_seen++;
+        what = $sformatf("TH-D threshold %0d to %0d written at E+%0d, tag check at E+5,", old_threshold,
+                         new_threshold, int'(write_edge) - int'(entry_edge));
+        if (new_value)
+          what = {what, " new value decides"};
+        else
+          what = {what, " old value decides"};
+        probe_confident(area, pass);
+        wait_idle();
+        counter_delta(CNT_FP_REPLAYS, replays, pass, what);
+        settle(40);
+        case_result(what, case_errors);
+      end
+      if (new_seen == 0 || old_seen == 0)
+        fail($sformatf("TH-D writes at E+4 seen %0d times, at E+5 %0d times", new_seen, old_seen));
+      check_counters("write during replay");
+
+      // reset value after an AXI reset alone
+      // Replay enable falls with the field and every write that raises it also writes the field, so the
+      // behaviour after a reset is shown with the field written 0 by the same write.
+      start_errors = errors;
+      area = region('hE40);
+      build_confident(area, 1);
+      check_counters("AXI reset footprint");
+      set_threshold(2'd3);
+      axi_reset_hold = 1'b1;
+      wait_cycles(6);
+      axi_reset_hold = 1'b0;
+      wait_cycles(4);
+      axi_read(REG_CTRL, data);
+      expect_value("TH-F CTRL after an AXI reset", data, 0);
+      axi_write(REG_CTRL, 32'h3);
+      axi_read(REG_CTRL, data);
+      expect_value("TH-F CTRL with only the enables written", data, 3);
+      wait_cycles(12);
+      replay_held(area, 1'b1, "TH-F confidence 1 after an AXI reset");
+      case_result("TH-F reset value after an AXI reset alone", start_errors);
+
+      // reset value after a joint reset
+      start_errors = errors;
+      set_threshold(2'd3);
+      core_reset_hold = 1'b1;
+      axi_reset_hold = 1'b1;
+      wait_cycles(9);
+      core_reset_hold = 1'b0;
+      axi_reset_hold = 1'b0;
+      wait_fetch_ready();
+      axi_read(REG_CTRL, data);
+      expect_value("TH-F CTRL after a joint reset", data, 0);
+      axi_write(REG_CTRL, 32'h3);
+      wait_cycles(12);
+      area = region('hE41);
+      build_confident(area, 1);
+      check_counters("joint reset footprint");
+      replay_held(area, 1'b1, "TH-F confidence 1 after a joint reset");
+      check_counters("after the resets");
+      case_result("TH-F reset value after a joint reset", start_errors);
+    endtask
+
   endclass
