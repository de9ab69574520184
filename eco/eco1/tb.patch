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
@@ -650,13 +650,13 @@
 
       power_up();
 
-      // every ordering of address and data
+      // every ordering of address and data, with every bit of CTRL in the held data
       for (int order = 0; order < 12; order++) begin
-        id = axi_write_start(REG_CTRL, 32'(order % 4), 4'hF, order % 3, (order / 3) % 3, order % 4);
+        id = axi_write_start(REG_CTRL, 32'((5 * order) % 16), 4'hF, order % 3, (order / 3) % 3, order % 4);
         axi_wait(id);
         id = axi_read_start(REG_CTRL, order % 2, (order + 1) % 4);
         axi_wait(id);
-        expect_value("CTRL after write", axi_data[id], order % 4);
+        expect_value("CTRL after write", axi_data[id], (5 * order) % 16);
       end
 
       // byte lanes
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
@@ -1492,6 +1497,61 @@
       enter_and_wait(area);
       void'(probe_expect(block_of(slot_pc(area, 0)), 1'b0));
       check_counters("after the wrap");
+
+      // While the sweep holds the store port, four snoops fill the table. The last names a region that
+      // differs from the open one only in address bit 47, and must leave the open footprint alone.
+      start_errors = errors;
+      area = {10'h0A5, 26'h0B80};
+      late = region('hB80);
+      wait_epoch_effect(4'h1);
+      wait_cycles(20);
+      for (int k = 0; k < 3; k++)
+        run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
+      wait_idle();
+      wait_cycles(10);
+      for (int i = 0; i < 3; i++)
+        snoop(region('hB90 + i));
+      snoop(late);
+      wait_idle();
+      wait_cycles(40);
+      settle(300);
+      close_footprint();
+      check_counters("snoop in the last table entry");
+      enter_and_wait(area);
+      probe_slots(area, 3, 1'b1);
+      wait_idle();
+      check_counters("snoop in the last table entry replayed");
+      if (errors == start_errors)
+        case_passed("snoop table entry 3 against the open region");
+
+      // Records accepted after a snoop in the last table entry do not delay its clear. Closes that wait for the
+      // sweep hold records in the retire queue from before the snoops until after them, and records of the
+      // snooped region that capture takes after the clear build a footprint.
+      start_errors = errors;
+      area = region('hBB0);
+      wait_epoch_effect(4'h2);
+      wait_cycles(20);
+      for (int i = 0; i < 12; i++)
+        run_branch(address_in(region('hBC0 + i), 12'h104), address_in(region('hBC0 + i), 12'h144), TYPE_JUMP);
+      wait_cycles(20);
+      for (int i = 0; i < 3; i++)
+        snoop(region('hBA0 + i));
+      snoop(area);
+      wait_cycles(10);
+      for (int i = 12; i < 24; i++)
+        run_branch(address_in(region('hBC0 + i), 12'h104), address_in(region('hBC0 + i), 12'h144), TYPE_JUMP);
+      for (int k = 0; k < 3; k++)
+        run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
+      close_footprint();
+      wait_idle();
+      settle(300);
+      check_counters("records behind a snoop in the last table entry", 300);
+      enter_and_wait(area);
+      probe_slots(area, 3, 1'b1);
+      wait_idle();
+      check_counters("records behind a snoop in the last table entry replayed");
+      if (errors == start_errors)
+        case_passed("snoop marker of the last table entry");
     endtask
 
     function logic [47:0] block_target(logic [47:0] block, int offset);
@@ -1499,8 +1559,9 @@
     endfunction
 
     // Four footprints of one region, each invalidated by confidence before the next is written, are replayed
-    // into one bank-0 block. Every lookup stays in bank 0 meanwhile, so nothing drains.
-    task fill_buffer_block(logic [47:0] block, logic [47:0] away, bit falling);
+    // into one bank-0 block. Every lookup stays in bank 0 meanwhile, so nothing drains. Slot n of the fill
+    // holds offset first + stride * n, modulo 32, with an odd stride.
+    task fill_buffer_block(logic [47:0] block, logic [47:0] away, int stride, int first);
       logic [47:0] miss_pc;
       miss_pc = block + 48'h24;
       for (int part = 0; part < 4; part++) begin
@@ -1509,7 +1570,7 @@
             retire_record(branch(miss_pc, far_target(miss_pc), TYPE_IND_JUMP, 1'b1, 1'b1));
         for (int k = 0; k < 8; k++) begin
           int offset;
-          offset = falling ? 31 - 8 * part - k : 8 * part + k;
+          offset = (first + stride * (8 * part + k)) % 32;
           run_branch(block + 48'(offset), block_target(block, offset), slot_type(offset));
         end
         close_footprint();
@@ -1522,6 +1583,13 @@
       end
     endtask
 
+    // BTB sets of their own: two in bank 0 and one in bank 1
+    function logic [47:0] victim_pc(int set, int k);
+      logic [11:0] offset;
+      offset = set == 0 ? 12'h388 : set == 1 ? 12'h3A8 : 12'h3C8;
+      return {CODE_TOP, 8'h1, 16'(k), 2'b10, offset};
+    endfunction
+
     task test_contention();
       logic [35:0] area;
       logic [35:0] areas[6];
@@ -1567,6 +1635,91 @@
       wait_cycles(8);
       check_counters("round-robin victims");
 
+      // victim pointers, one per bank, moved only by a victim write of their own bank
+      start_errors = errors;
+      begin
+        int way_branch[4];
+        int pointer;
+        int id[4];
+        for (int k = 0; k < 5; k++)
+          teach(victim_pc(0, k), victim_pc(0, k) + 48'h10_0000, slot_type(k));
+        for (int k = 0; k < 4; k++)
+          teach(victim_pc(1, k), victim_pc(1, k) + 48'h10_0000, slot_type(k));
+        settle(100);
+        for (int k = 0; k < 4; k++)
+          id[k] = probe(victim_pc(0, k));
+        wait_probes();
+        pointer = -1;
+        for (int k = 0; k < 4; k++) begin
+          way_branch[k] = k;
+          if (!probe_seen[id[k]].hit)
+            pointer = k;
+        end
+        if (pointer < 0)
+          fail("victim pointers: no way of the full set was replaced");
+        else begin
+          way_branch[pointer] = 4;
+          pointer = (pointer + 1) % 4;
+
+          // a victim write in bank 1 and a free-way write in bank 0 between those of the full set
+          for (int round = 0; round < 2; round++) begin
+            teach(victim_pc(1, 4 + round), victim_pc(1, 4 + round) + 48'h10_0000, TYPE_JUMP);
+            teach(victim_pc(2, round), victim_pc(2, round) + 48'h10_0000, TYPE_JUMP);
+            teach(victim_pc(0, 5 + round), victim_pc(0, 5 + round) + 48'h10_0000, slot_type(5 + round));
+            way_branch[pointer] = 5 + round;
+            pointer = (pointer + 1) % 4;
+          end
+          settle(100);
+          for (int k = 0; k < 7; k++) begin
+            bit present;
+            present = 1'b0;
+            for (int w = 0; w < 4; w++)
+              if (way_branch[w] == k)
+                present = 1'b1;
+            void'(probe_expect(victim_pc(0, k), present, victim_pc(0, k), slot_type(k), victim_pc(0, k) + 48'h10_0000));
+          end
+          wait_probes();
+        end
+      end
+      check_counters("victim pointers");
+      if (errors == start_errors)
+        case_passed("victim pointer per bank");
+
+      // the lowest offset wins among the ways, whatever their order, with neighbouring offsets in both directions
+      start_errors = errors;
+      begin
+        int orders[8][4];
+        orders = '{'{10, 25, 8, 12}, '{3, 2, 1, 0}, '{7, 6, 5, 4}, '{31, 30, 29, 28}, '{0, 1, 2, 3}, '{4, 5, 6, 7},
+                   '{28, 29, 30, 31}, '{17, 16, 19, 18}};
+        foreach (orders[set]) begin
+          logic [47:0] block;
+          block = {CODE_TOP, 8'h1, 16'h0100, 2'b11, 12'(12'h140 + 64 * set)};
+          for (int w = 0; w < 4; w++)
+            teach(block + 48'(orders[set][w]), block + 48'(orders[set][w]) + 48'h10_0000, slot_type(w));
+        end
+        settle(100);
+        foreach (orders[set]) begin
+          logic [47:0] block;
+          block = {CODE_TOP, 8'h1, 16'h0100, 2'b11, 12'(12'h140 + 64 * set)};
+          for (int request = 0; request < 32; request++) begin
+            int best;
+            best = -1;
+            for (int w = 0; w < 4; w++)
+              if (orders[set][w] >= request && (best < 0 || orders[set][w] < orders[set][best]))
+                best = w;
+            if (best < 0)
+              void'(probe_expect(block + 48'(request), 1'b0));
+            else
+              void'(probe_expect(block + 48'(request), 1'b1, block + 48'(orders[set][best]), slot_type(best),
+                                 block + 48'(orders[set][best]) + 48'h10_0000));
+          end
+        end
+        wait_probes();
+      end
+      check_counters("way order");
+      if (errors == start_errors)
+        case_passed("lowest offset among the ways");
+
       // footprints replayed in a burst while drains are pending
       for (int i = 0; i < 6; i++) begin
         areas[i] = region('hB10 + i);
@@ -1611,6 +1764,10 @@
         hold_bank0(address_in(areas[i], 12'h000));
         wait_cycles(20);
       end
+
+      // a snoop clear of another region removes none of them
+      snoop(region('hB5F));
+      wait_cycles(20);
       for (int i = 0; i < REPLAY_ENTRIES / 8; i++)
         for (int k = 0; k < 8; k++) begin
           logic [47:0] pc;
@@ -1651,12 +1808,16 @@
       if (errors == start_errors)
         $display("buffer search checks passed");
 
-      // a buffer full of one block, filled in rising and then in falling offset order
+      // A buffer full of one block, filled in rising, falling and strided offset orders. Every order runs
+      // twice, the second time one offset on, so that entries a stride apart meet neighbouring offsets of
+      // both parities in the pairwise compare.
       start_errors = errors;
-      for (int fill = 0; fill < 2; fill++) begin
+      for (int fill = 0; fill < 18; fill++) begin
         logic [47:0] block;
-        block = address_in(region('hB70 + 4 * fill), 12'h340);
-        fill_buffer_block(block, address_in(region('hB78), 12'h000), fill == 1);
+        int          stride;
+        stride = fill < 2 ? 1 : fill < 4 ? 31 : 2 * (fill / 2) - 1;
+        block = address_in(region('hB90 + fill), 12'h340);
+        fill_buffer_block(block, address_in(region('hB78), 12'h000), stride, fill % 2);
         for (int offset = 0; offset < 32; offset++)
           void'(probe_expect(block + 48'(offset), 1'b1, block + 48'(offset), slot_type(offset),
                              block_target(block, offset), 1'b1));
@@ -1920,6 +2081,208 @@
       if (errors == start_errors)
         $display("close filter refresh passed");
 
+      // closes whose only new offset differs in one bit from an offset the close filter holds
+      start_errors = errors;
+      begin
+        logic [35:0] areas[4];
+        logic [11:0] first[3];
+        logic [11:0] added[2];
+        logic [11:0] wide[8];
+        logic [47:0] flush_pc;
+        first = '{12'h104, 12'h228, 12'h34C};
+        added = '{12'hA28, 12'h24C};
+        wide = '{12'h104, 12'h208, 12'h30C, 12'h410, 12'h514, 12'h618, 12'h7C4, 12'h7E4};
+        flush_pc = address_in(region(FLUSH_REGION), 12'h7E0);
+        for (int i = 0; i < 4; i++)
+          areas[i] = region('hC90 + 3 * i);
+        read_counter(CNT_FP_WRITES, writes);
+
+        // four regions, one to each filter entry, then one new offset at a time
+        for (int i = 0; i < 4; i++)
+          foreach (first[k])
+            retire_record(branch(address_in(areas[i], first[k]), address_in(areas[i], first[k] + 12'h40), TYPE_JUMP), 16);
+        for (int step = 0; step < 2; step++)
+          for (int i = 0; i < 4; i++)
+            retire_record(branch(address_in(areas[i], added[step]), address_in(areas[i], added[step] + 12'h40),
+                                 TYPE_JUMP), 16);
+
+        // seven slots, then six of them and one moved by 32 bytes from the one in slot k
+        for (int k = 0; k < 7; k++)
+          for (int visit = 0; visit < 2; visit++) begin
+            for (int n = 0; n < 7; n++) begin
+              logic [11:0] offset;
+              if (visit == 1)
+                offset = wide[n < 6 ? n : 7];
+              else
+                offset = wide[n == k ? 6 : n == 6 ? k : n];
+              retire_record(branch(address_in(region('hF60 + k), offset), address_in(region('hF60 + k), offset + 12'h40),
+                                   TYPE_JUMP), 16);
+            end
+            retire_record(branch(flush_pc, far_target(flush_pc), TYPE_JUMP), 16);
+          end
+
+        // seven slots, then j of them and one 2 KB above the one in slot 1
+        for (int j = 0; j < 8; j++)
+          for (int visit = 0; visit < 2; visit++) begin
+            for (int n = 0; n < (visit == 0 ? 7 : j + 1); n++) begin
+              logic [11:0] offset;
+              offset = visit == 1 && n == j ? 12'hA28 : n == 1 ? 12'h228 : wide[n];
+              retire_record(branch(address_in(region('hF70 + j), offset), address_in(region('hF70 + j), offset + 12'h40),
+                                   TYPE_JUMP), 16);
+            end
+            retire_record(branch(flush_pc, far_target(flush_pc), TYPE_JUMP), 16);
+          end
+        settle(200);
+        counter_delta(CNT_FP_WRITES, writes, 42, "closes of one new offset");
+        for (int i = 0; i < 4; i++) begin
+          enter(areas[i]);
+          settle(60);
+          foreach (first[k])
+            void'(probe_expect(address_in(areas[i], first[k]), 1'b1, address_in(areas[i], first[k]), TYPE_JUMP,
+                               address_in(areas[i], first[k] + 12'h40), 1'b1));
+          foreach (added[k])
+            void'(probe_expect(address_in(areas[i], added[k]), 1'b1, address_in(areas[i], added[k]), TYPE_JUMP,
+                               address_in(areas[i], added[k] + 12'h40), 1'b1));
+          wait_idle();
+        end
+        check_counters("closes of one new offset");
+      end
+      if (errors == start_errors)
+        case_passed("close filter offsets compared in full");
+
+      // Records back to back: the first close holds the store port, the second waits in the operation queue,
+      // and then comes a decrement, once with a close of its own and twice without.
+      start_errors = errors;
+      begin
+        logic [35:0] target_area;
+        logic [47:0] miss_pc;
+        logic [35:0] empty_area;
+        target_area = region('hCA0);
+        miss_pc = address_in(target_area, 12'h3A4);
+        empty_area = region('hCAF);
+        build_footprint(target_area, 2);
+        check_counters("decrements behind a waiting close setup");
+        read_counter(CNT_CONF_INVALS, invals);
+        read_counter(CNT_FP_WRITES, writes);
+        for (int round = 0; round < 3; round++) begin
+          logic [35:0] areas[3];
+          for (int i = 0; i < 3; i++)
+            areas[i] = region('hCA1 + 3 * round + i);
+          run_branch(address_in(areas[0], 12'h104), address_in(areas[0], 12'h144), TYPE_JUMP);
+          run_branch(address_in(areas[1], 12'h208), address_in(areas[1], 12'h248), TYPE_JUMP);
+          if (round == 0)
+            run_branch(address_in(areas[2], 12'h30C), address_in(areas[2], 12'h34C), TYPE_JUMP);
+          else
+            run_branch(address_in(empty_area, 12'h30C), far_target(address_in(empty_area, 12'h30C)), TYPE_JUMP);
+          retire_record(branch(miss_pc, far_target(miss_pc), TYPE_IND_JUMP, 1'b1, 1'b1));
+          wait_idle_retire_plain();
+          wait_cycles(60);
+        end
+        close_footprint();
+        check_counters("decrements behind a waiting close");
+        counter_delta(CNT_CONF_INVALS, invals, 1, "decrements behind a waiting close");
+        counter_delta(CNT_FP_WRITES, writes, 7, "decrements behind a waiting close");
+        read_counter(CNT_FP_REPLAYS, replays);
+        enter_and_wait(target_area);
+        counter_delta(CNT_FP_REPLAYS, replays, 0, "footprint invalidated by the decrements");
+        enter(region('hCA3));
+        settle(60);
+        void'(probe_expect(address_in(region('hCA3), 12'h30C), 1'b1, address_in(region('hCA3), 12'h30C), TYPE_JUMP,
+                           address_in(region('hCA3), 12'h34C), 1'b1));
+        wait_idle();
+        check_counters("decrements behind a waiting close replayed");
+      end
+      if (errors == start_errors)
+        case_passed("decrement behind a waiting close");
+
+      // A snoop clear granted while closes of another region and of its own wait in the operation queue. The
+      // snoop follows the records by two to nine cycles, so that one trial meets both closes queued.
+      start_errors = errors;
+      for (int trial = 0; trial < 8; trial++) begin
+        logic [35:0] areas[4];
+        for (int i = 0; i < 4; i++)
+          areas[i] = region('hCB0 + 16 * trial + 3 * i);
+        for (int i = 0; i < 4; i++)
+          run_branch(address_in(areas[i], 12'(12'h104 * (i + 1))), address_in(areas[i], 12'(12'h104 * (i + 1) + 12'h40)),
+                     TYPE_JUMP);
+        snoop(areas[2], 2 + trial);
+        wait_idle();
+        close_footprint();
+        check_counters("snoop behind a waiting close");
+        enter_and_wait(areas[2]);
+        void'(probe_expect(address_in(areas[2], 12'h30C), 1'b0));
+        enter_and_wait(areas[1]);
+        void'(probe_expect(address_in(areas[1], 12'h208), 1'b1, address_in(areas[1], 12'h208), TYPE_JUMP,
+                           address_in(areas[1], 12'h248), 1'b1));
+        wait_idle();
+      end
+      check_counters("snoop behind a waiting close replayed");
+      if (errors == start_errors)
+        case_passed("snoop clear of a queued close");
+
+      // A close reaches the store port while every cycle brings a region entry and a replay read. The regions
+      // share the close's tag bits, so a close that read another index would find a valid tag there.
+      start_errors = errors;
+      begin
+        logic [35:0] areas[8];
+        logic [35:0] closing_area;
+        closing_area = region('hE05);
+        for (int i = 0; i < 8; i++) begin
+          areas[i] = region('hE10 + i);
+          run_branch(address_in(areas[i], 12'h104), address_in(areas[i], 12'h144), TYPE_JUMP);
+        end
+        close_footprint();
+        check_counters("close among replay reads setup");
+        for (int round = 0; round < 12; round++)
+          for (int i = 0; i < 8; i++)
+            lookup(address_in(areas[i], 12'h400));
+        run_branch(address_in(closing_area, 12'h208), address_in(closing_area, 12'h248), TYPE_JUMP);
+        close_footprint();
+        wait_idle();
+        check_counters("close among replay reads");
+        enter_and_wait(closing_area);
+        void'(probe_expect(address_in(closing_area, 12'h208), 1'b1, address_in(closing_area, 12'h208), TYPE_JUMP,
+                           address_in(closing_area, 12'h248), 1'b1));
+        wait_idle();
+        check_counters("close among replay reads replayed");
+      end
+      if (errors == start_errors)
+        case_passed("close granted between replay reads");
+
+      // A close that adds nothing can meet a snoop clear of its region in the cycle that it allocates a filter
+      // entry. The snoop delay is swept, and each delay is tried at every filter entry.
+      start_errors = errors;
+      begin
+        logic [47:0] flush_pc;
+        flush_pc = address_in(region(FLUSH_REGION), 12'h7E0);
+        for (int trial = 0; trial < 32; trial++)
+          run_branch(address_in(region('hF00 + trial), 12'h104), address_in(region('hF00 + trial), 12'h144), TYPE_JUMP);
+        close_footprint();
+        check_counters("snoop at a filter allocation setup");
+        read_counter(CNT_FP_WRITES, writes);
+        for (int trial = 0; trial < 32; trial++) begin
+          logic [35:0] area_now;
+          logic [35:0] spare;
+          area_now = region('hF00 + trial);
+          spare = region('hF40 + trial);
+          run_branch(address_in(area_now, 12'h104), address_in(area_now, 12'h144), TYPE_JUMP);
+          retire_record(branch(flush_pc, far_target(flush_pc), TYPE_JUMP));
+          snoop(area_now, 2 + trial / 4);
+          wait_idle();
+          wait_cycles(20);
+          run_branch(address_in(area_now, 12'h104), address_in(area_now, 12'h144), TYPE_JUMP);
+          run_branch(address_in(spare, 12'h208), address_in(spare, 12'h248), TYPE_JUMP);
+          close_footprint();
+          wait_idle();
+          wait_cycles(30);
+        end
+        settle(100);
+        counter_delta(CNT_FP_WRITES, writes, 64, "snoop at a filter allocation");
+        check_counters("snoop at a filter allocation");
+      end
+      if (errors == start_errors)
+        case_passed("snoop clear at a filter allocation");
+
       // replayed entries stay searchable while they drain, probed alternately in the two banks
       for (int phase = 0; phase < 4; phase++) begin
         area = region('hC60 + phase);
@@ -1936,6 +2299,51 @@
         end
       end
       check_counters("drain visibility");
+
+      // A full buffer of replayed entries with upper address bits unlike the other regions, searched and then
+      // drained, so that every entry is held by a drain once.
+      start_errors = errors;
+      begin
+        logic [35:0] areas[4];
+        for (int i = 0; i < 4; i++) begin
+          areas[i] = {10'h0AF, 26'(26'h0C80 + i)};
+          build_footprint(areas[i], 8);
+        end
+        check_counters("upper address bits setup");
+        for (int i = 0; i < 4; i++) begin
+          hold_bank0(address_in(areas[i], 12'h000));
+          wait_cycles(20);
+        end
+        for (int i = 0; i < 4; i++)
+          probe_slots(areas[i], 8, 1'b1);
+        wait_probes();
+        stop_traffic();
+        check_counters("upper address bits drained");
+        for (int i = 0; i < 4; i++)
+          probe_slots(areas[i], 8, 1'b1);
+        wait_idle();
+        wait_cycles(8);
+      end
+      if (errors == start_errors)
+        case_passed("upper address bits of a replayed entry");
+
+      // A delta target can leave bits 47:38 of its branch. The entry is replayed and drained, but never
+      // written to the BTB, and it is only probed after its drain because a buffer hit returns the full target.
+      start_errors = errors;
+      area = region('h3FF_FFFF);
+      pc = address_in(area, 12'hF48);
+      run_branch(pc, pc + 48'h200, TYPE_CALL);
+      close_footprint();
+      check_counters("far delta setup");
+      read_counter(CNT_DRAINS, drains);
+      enter_and_wait(area);
+      check_counters("far delta drained");
+      counter_delta(CNT_DRAINS, drains, 1, "far delta");
+      void'(probe_expect(block_of(pc), 1'b0));
+      wait_idle();
+      wait_cycles(8);
+      if (errors == start_errors)
+        case_passed("far delta target never written");
     endtask
 
     task test_workload();
@@ -2074,4 +2482,259 @@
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
