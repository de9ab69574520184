diff -ruN a/tb/frp_tb.sv b/tb/frp_tb.sv
--- a/tb/frp_tb.sv
+++ b/tb/frp_tb.sv
@@ -379,6 +379,43 @@
   bit          replay_on;
   int unsigned sweep_until;
 
+  // close filter and recent store operations as the bench expects them
+  // At most the last four store operations before a close can still be queued or in flight when capture
+  // builds it and reads the filter. Each carries bounds on the cycles of its grant and of its result reaching
+  // the filter, and a close that the operations in flight could decide either way marks its index as unknown.
+  // A capture operation that writes holds the port for four cycles, and a snoop clear and a replay read may
+  // each take one cycle before the next grant.
+  localparam int unsigned QUEUE_CYCLES = 8;
+  localparam int unsigned GRANT_CYCLES = 6;
+  localparam int unsigned RESULT_CYCLES = 5;
+
+  typedef struct packed {
+    bit          valid;
+    logic [35:0] region;
+    slot_t [7:0] slots;
+  } filter_entry_t;
+
+  typedef struct packed {
+    logic [35:0]         region;
+    bit                  close;
+    int unsigned         grant;
+    int unsigned         done;
+    filter_entry_t [3:0] filter_then;
+  } store_op_t;
+
+  filter_entry_t [3:0] filter;
+  int                  filter_pointer;
+  store_op_t           ops_in_flight[$];
+  store_op_t           closes_open[$];
+  int unsigned         build_bound;
+  int unsigned         init_until;
+  bit                  store_unknown[512];
+  bit                  filter_unknown[bit [35:0]];
+  bit                  pointer_unknown;
+  bit                  store_rebuilt[512];
+  int unsigned         rebuilds_modeled;
+  int unsigned         rebuilds_undecided;
+
   typedef struct {
     int unsigned ready;
     logic [35:0] region;
@@ -578,15 +615,179 @@
         recent.delete(i);
   endfunction
 
+  // filter
+  function automatic int filter_find(filter_entry_t [3:0] entries, logic [35:0] area);
+    for (int e = 0; e < 4; e++)
+      if (entries[e].valid && entries[e].region == area)
+        return e;
+    return -1;
+  endfunction
+
+  function automatic bit filter_covers(filter_entry_t [3:0] entries, logic [35:0] area);
+    int e;
+    int used;
+    e = filter_find(entries, area);
+    if (e < 0)
+      return 1'b0;
+    used = 0;
+    for (int k = 0; k < 8; k++)
+      if (entries[e].slots[k].used)
+        used++;
+    if (used == 8)
+      return 1'b1;
+    for (int j = 0; j < open_count; j++) begin
+      bit known;
+      known = 1'b0;
+      for (int k = 0; k < 8; k++)
+        if (entries[e].slots[k].used && entries[e].slots[k].offset == open_slots[j].offset)
+          known = 1'b1;
+      if (!known)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // the newest operations in flight, other than closes of the same region, that can clear or replace the word
+  function automatic bit filter_hazard(int count, logic [35:0] area);
+    for (int i = ops_in_flight.size() - count; i < ops_in_flight.size(); i++)
+      if (ops_in_flight[i].region[8:0] == area[8:0] && !(ops_in_flight[i].close && ops_in_flight[i].region == area))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void filter_remove_index(logic [8:0] index, logic [35:0] keep, bit keep_valid);
+    for (int e = 0; e < 4; e++)
+      if (filter[e].valid && filter[e].region[8:0] == index && !(keep_valid && filter[e].region == keep))
+        filter[e].valid = 1'b0;
+  endfunction
+
+  function automatic void filter_set(logic [35:0] area, slot_t [7:0] slots);
+    int e;
+    e = filter_find(filter, area);
+    if (e < 0) begin
+      e = filter_pointer;
+      filter_pointer = (filter_pointer + 1) % 4;
+      filter[e].valid = 1'b1;
+      filter[e].region = area;
+    end
+    filter[e].slots = slots;
+  endfunction
+
+  function automatic void filter_flush();
+    for (int e = 0; e < 4; e++)
+      filter[e].valid = 1'b0;
+    ops_in_flight.delete();
+    closes_open.delete();
+    filter_unknown.delete();
+    pointer_unknown = 1'b0;
+    foreach (store_unknown[i])
+      store_unknown[i] = 1'b0;
+    foreach (store_rebuilt[i])
+      store_rebuilt[i] = 1'b0;
+  endfunction
+
+  function automatic void mark_unknown(logic [35:0] area);
+    store_unknown[area[8:0]] = 1'b1;
+    filter_unknown[area] = 1'b1;
+    exact[CNT_FP_WRITES] = 1'b0;
+    exact[CNT_CONF_INVALS] = 1'b0;
+  endfunction
+
+  // every record takes a cycle of capture, and an operation waits for room in the two-entry queue
+  function automatic void note_record();
+    int unsigned start;
+    start = cycle + QUEUE_CYCLES;
+    if (build_bound + 1 > start)
+      start = build_bound + 1;
+    if (init_until > start)
+      start = init_until;
+    build_bound = start;
+  endfunction
+
+  function automatic void note_operation(logic [35:0] area, bit close);
+    store_op_t op;
+    if (ops_in_flight.size() >= 2 && ops_in_flight[ops_in_flight.size() - 2].grant + 1 > build_bound)
+      build_bound = ops_in_flight[ops_in_flight.size() - 2].grant + 1;
+    op.grant = build_bound + 1;
+    if (ops_in_flight.size() != 0 && ops_in_flight[ops_in_flight.size() - 1].grant + GRANT_CYCLES > op.grant)
+      op.grant = ops_in_flight[ops_in_flight.size() - 1].grant + GRANT_CYCLES;
+    if (op.grant < sweep_until + 8)
+      op.grant = sweep_until + 8;
+    op.done = op.grant + RESULT_CYCLES;
+    op.region = area;
+    op.close = close;
+    op.filter_then = filter;
+    ops_in_flight.push_back(op);
+    if (ops_in_flight.size() > 4)
+      void'(ops_in_flight.pop_front());
+    while (closes_open.size() != 0 && closes_open[0].done < cycle)
+      void'(closes_open.pop_front());
+    if (close)
+      closes_open.push_back(op);
+  endfunction
+
+  // A close decides on the filter as capture builds it. The bench tries each number of operations that may
+  // still be in flight, with the oldest of them either still in the hazard check or already past it.
+  function automatic void filter_decision(output bit skip_seen, output bit read_seen);
+    int in_flight;
+    skip_seen = 1'b0;
+    read_seen = 1'b0;
+    in_flight = 0;
+    for (int i = 0; i < ops_in_flight.size(); i++)
+      if (ops_in_flight[i].done >= cycle && in_flight == 0)
+        in_flight = ops_in_flight.size() - i;
+    for (int n = 0; n <= in_flight; n++) begin
+      filter_entry_t [3:0] view;
+      view = n == 0 ? filter : ops_in_flight[ops_in_flight.size() - n].filter_then;
+      for (int h = n == 0 ? 0 : n - 1; h <= n; h++)
+        if (filter_covers(view, open_region) && !filter_hazard(h, open_region))
+          skip_seen = 1'b1;
+        else
+          read_seen = 1'b1;
+    end
+    if (pointer_unknown || filter_unknown.exists(open_region)) begin
+      skip_seen = 1'b1;
+      read_seen = 1'b1;
+    end
+  endfunction
+
   function automatic void model_close();
     footprint_t stored;
     logic [8:0] index;
     int         added;
+    bit         skip_seen;
+    bit         read_seen;
+    bit         own;
+    bit         rebuild;
+    bit         undecided;
     if (!open_valid || open_count == 0)
       return;
     index = open_region[8:0];
     stored = store[index];
-    if (!stored.valid || stored.tag != open_region[35:9] || stored.epoch != core_epoch) begin
+    filter_decision(skip_seen, read_seen);
+    if (!read_seen)
+      return;
+    undecided = skip_seen;
+    foreach (snoops_outstanding[i])
+      if (snoops_outstanding[i].region[8:0] == index)
+        undecided = 1'b1;
+    if (store_unknown[index])
+      undecided = 1'b1;
+    if (skip_seen && filter_find(filter, open_region) < 0)
+      pointer_unknown = 1'b1;
+    note_operation(open_region, 1'b1);
+
+    // from release 1.4 a footprint of the region below the threshold is rebuilt as if it were another's
+    own = stored.valid && stored.tag == open_region[35:9] && stored.epoch == core_epoch;
+    rebuild = own && stored.confidence < ctrl_model[3:2];
+    if (!own || rebuild) begin
+      if (undecided)
+        mark_unknown(open_region);
+      if (rebuild) begin
+        rebuilds_modeled++;
+        if (undecided)
+          rebuilds_undecided++;
+      end
       stored = '0;
       stored.valid = 1'b1;
       stored.confidence = 2'd3;
@@ -594,8 +795,11 @@
       stored.tag = open_region[35:9];
       stored.slots = open_slots;
       store[index] = stored;
+      store_rebuilt[index] = rebuild;
       expected[CNT_FP_WRITES]++;
       leave_recent(open_region);
+      filter_remove_index(index, open_region, 1'b1);
+      filter_set(open_region, open_slots);
       return;
     end
     added = 0;
@@ -614,11 +818,14 @@
           break;
         end
     end
+    if (undecided && (added != 0 || store_unknown[index]))
+      mark_unknown(open_region);
     if (added != 0) begin
       store[index] = stored;
       expected[CNT_FP_WRITES]++;
       leave_recent(open_region);
     end
+    filter_set(open_region, stored.slots);
   endfunction
 
   function automatic void model_build(record_t record);
@@ -650,12 +857,17 @@
   function automatic void model_decrement(logic [47:0] pc);
     logic [8:0] index;
     index = index_of(pc);
+    note_operation(region_of(pc), 1'b0);
+    if (store_unknown[index])
+      exact[CNT_CONF_INVALS] = 1'b0;
     if (!store[index].valid || store[index].tag != pc[47:21] || store[index].epoch != core_epoch)
       return;
     store[index].confidence = store[index].confidence - 2'd1;
     if (store[index].confidence == 2'd0) begin
       store[index].valid = 1'b0;
+      store_rebuilt[index] = 1'b0;
       expected[CNT_CONF_INVALS]++;
+      filter_remove_index(index, '0, 1'b0);
     end
   endfunction
 
@@ -669,6 +881,7 @@
   // one record, in the order of the retire stream
   function automatic void model_record(record_t record);
     last_record_cycle = cycle;
+    note_record();
     if (!is_branch(record.btype))
       return;
     closes_bound++;
@@ -681,6 +894,8 @@
         decrements_bound++;
     end
     if (poisoned(region_of(record.pc))) begin
+      if (capture_on)
+        mark_unknown(region_of(record.pc));
       exact[CNT_FP_WRITES] = 1'b0;
       exact[CNT_DROPPED] = 1'b0;
       exact[CNT_CONF_INVALS] = 1'b0;
@@ -717,6 +932,8 @@
     if (cycle - last_entry_cycle < 300)
       exact[CNT_DRAINS] = 1'b0;
     store[area[8:0]] = '0;
+    store_rebuilt[area[8:0]] = 1'b0;
+    filter_remove_index(area[8:0], '0, 1'b0);
     if (open_valid && open_region == area)
       open_valid = 1'b0;
     leave_recent(area);
@@ -744,9 +961,13 @@
       store[i] = '0;
     open_valid = 1'b0;
     recent.delete();
+    filter_flush();
     replay_trusted = 1'b1;
     drop_replayed('0, 1'b1);
+    // a change during the init sweep starts its own sweep when the init sweep ends
     sweep_until = cycle + INIT_ROWS + 12;
+    if (init_until > cycle)
+      sweep_until = init_until + INIT_ROWS + 12;
   endfunction
 
   // a lookup whose region differs from the last one
@@ -781,6 +1002,11 @@
     recent.push_back(area);
     if (recent.size() > 4)
       void'(recent.pop_front());
+    if (store_unknown[area[8:0]]) begin
+      exact[CNT_FP_REPLAYS] = 1'b0;
+      exact[CNT_DRAINS] = 1'b0;
+      return;
+    end
     stored = store[area[8:0]];
     if (!stored.valid || stored.tag != area[35:9] || stored.epoch != core_epoch)
       return;
@@ -883,6 +1109,10 @@
     have_region = 1'b0;
     core_epoch = epoch_model[3:0];
     sweep_until = 0;
+    filter_flush();
+    filter_pointer = 0;
+    build_bound = 0;
+    init_until = cycle + INIT_ROWS + 16;
   endfunction
 
   // register model
@@ -921,6 +1151,10 @@
       end
       // A read is judged by the threshold in force at its tag check, some cycles after the region entry, so a
       // change just after an entry leaves that read's outcome open.
+      if (value[3:2] != ctrl_model[3:2])
+        foreach (closes_open[i])
+          if (closes_open[i].done >= cycle)
+            mark_unknown(closes_open[i].region);
       if (value[3:2] != ctrl_model[3:2] && cycle - last_entry_cycle < 24) begin
         exact[CNT_FP_REPLAYS] = 1'b0;
         exact[CNT_DRAINS] = 1'b0;
@@ -1751,6 +1985,8 @@
     prev_rvalid = 1'b0;
     prev_rdata = '0;
     prev_rresp = '0;
+    rebuilds_modeled = 0;
+    rebuilds_undecided = 0;
     core_reset_model();
 
     if (!$value$plusargs("seed=%d", seed))
@@ -1773,6 +2009,8 @@
       "workload":    runner.test_workload();
       "random":      runner.test_random();
       "threshold":   runner.test_threshold();
+      "rebuild":     runner.test_rebuild();
+      "random_rebuild": runner.test_random_rebuild();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/frp_tb_tests.svh b/tb/frp_tb_tests.svh
--- a/tb/frp_tb_tests.svh
+++ b/tb/frp_tb_tests.svh
@@ -2737,4 +2737,488 @@
       case_result("TH-F reset value after a joint reset", start_errors);
     endtask
 
+
+    // close below the threshold
+    function void close_slots(logic [35:0] area, int first, int count, int gap = 0);
+      logic [47:0] pc;
+      for (int k = first; k < first + count; k++)
+        run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
+      pc = address_in(region(FLUSH_REGION), 12'h7E0);
+      retire_record(branch(pc, far_target(pc), TYPE_JUMP), gap);
+    endfunction
+
+    // a replayed misprediction of the region with a far target, which lowers the confidence and adds no slot
+    function void lower_once(logic [35:0] area, int gap = 0);
+      logic [47:0] pc;
+      pc = address_in(area, 12'hF04);
+      retire_record(branch(pc, far_target(pc), TYPE_IND_JUMP, 1'b1, 1'b1), gap);
+    endfunction
+
+    // The region is entered from a bank-0 loop, so that every insert stays in the buffer, and slots 0 to 3
+    // are probed, each expected as a replayed hit when it is in the footprint and the read passes.
+    task replay_slots(logic [35:0] area, bit [3:0] present, bit pass, string id);
+      int unsigned replays;
+      int unsigned replay_hits;
+      int unsigned entries;
+      int          hits;
+      if (have_region && last_region == area)
+        enter_and_wait(region('h3600));
+      read_counter(CNT_FP_REPLAYS, replays);
+      read_counter(CNT_REPLAY_HITS, replay_hits);
+      read_counter(CNT_REGION_ENTRIES, entries);
+      hold_bank0(address_in(area, 12'h000));
+      wait_cycles(24);
+      hits = 0;
+      for (int k = 0; k < 4; k++) begin
+        void'(probe_expect(block_of(slot_pc(area, k)), pass && present[k], slot_pc(area, k), slot_type(k),
+                           slot_target(area, k), 1'b1));
+        hits += int'(pass && present[k]);
+      end
+      wait_probes();
+      stop_traffic();
+      counter_delta(CNT_FP_REPLAYS, replays, pass, id);
+      counter_delta(CNT_REPLAY_HITS, replay_hits, hits, id);
+      counter_delta(CNT_REGION_ENTRIES, entries, 1, id);
+      settle(60);
+    endtask
+
+    function void expect_footprint(logic [35:0] area, int confidence, bit [3:0] present, string id);
+      footprint_t stored;
+      bit [3:0]   seen;
+      stored = store[area[8:0]];
+      seen = '0;
+      for (int k = 0; k < 8; k++)
+        for (int j = 0; j < 4; j++)
+          if (stored.slots[k].used && stored.slots[k].offset == slot_pc(area, j)[11:0])
+            seen[j] = 1'b1;
+      if (!stored.valid || stored.confidence != 2'(confidence) || seen != present)
+        fail($sformatf("%s: bench footprint valid %0b confidence %0d slots %b, expected confidence %0d slots %b",
+                       id, stored.valid, stored.confidence, seen, confidence, present));
+    endfunction
+
+    task test_rebuild();
+      logic [31:0] data;
+      logic [35:0] area;
+      int          start_errors;
+      int          group_errors;
+      int unsigned writes;
+      int unsigned release_cycle;
+      int unsigned ready_cycle;
+      int          thresholds[6];
+      int          confidences[6];
+      string       id;
+
+      power_up();
+      set_ctrl(1'b1, 1'b1);
+
+      // thresholds 2 and 3 against footprints lowered below them; thresholds at or under the confidence merge
+      thresholds = '{2, 3, 3, 0, 1, 2};
+      confidences = '{1, 1, 2, 1, 1, 2};
+      for (int n = 0; n < 6; n++)
+        build_confident(region('hF00 + n), confidences[n]);
+      check_counters("rebuild footprints");
+      group_errors = errors;
+      for (int n = 0; n < 6; n++) begin
+        bit rebuild;
+        area = region('hF00 + n);
+        rebuild = confidences[n] < thresholds[n];
+        id = $sformatf("RB-A threshold %0d confidence %0d", thresholds[n], confidences[n]);
+        start_errors = errors;
+        set_threshold(2'(thresholds[n]));
+        if (rebuild)
+          replay_slots(area, 4'b0011, 1'b0, {id, " before the close"});
+        read_counter(CNT_FP_WRITES, writes);
+        close_slots(area, 2, 2);
+        check_counters({id, " close"});
+        counter_delta(CNT_FP_WRITES, writes, 1, {id, " close"});
+        if (rebuild) begin
+          expect_footprint(area, 3, 4'b1100, {id, " rebuilt"});
+          replay_slots(area, 4'b1100, 1'b1, {id, " replays the rebuilt footprint"});
+        end else begin
+          expect_footprint(area, confidences[n], 4'b1111, {id, " merged"});
+          replay_slots(area, 4'b1111, 1'b1, {id, " replays the merged footprint"});
+        end
+        case_result(rebuild ? {id, " rebuilds"} : {id, " merges as in release 1.3"}, start_errors);
+      end
+      check_counters("rebuilds against thresholds");
+      case_result("RB-A closes against thresholds 0 to 3", group_errors);
+
+      // a close that the filter skips makes no access, so its footprint stays below the threshold
+      start_errors = errors;
+      area = region('hF10);
+      build_confident(area, 2);
+      check_counters("filter footprint");
+      set_threshold(2'd3);
+      read_counter(CNT_FP_WRITES, writes);
+      close_slots(area, 1, 1);
+      check_counters("RB-B close in the filter");
+      counter_delta(CNT_FP_WRITES, writes, 0, "RB-B close in the filter");
+      expect_footprint(area, 2, 4'b0011, "RB-B close in the filter");
+      replay_slots(area, 4'b0011, 1'b0, "RB-B footprint left below the threshold");
+      for (int i = 0; i < 4; i++)
+        build_footprint(region('hF18 + i), 1);
+      check_counters("RB-B filter taken by other regions");
+      read_counter(CNT_FP_WRITES, writes);
+      close_slots(area, 1, 1);
+      check_counters("RB-B close out of the filter");
+      counter_delta(CNT_FP_WRITES, writes, 1, "RB-B close out of the filter");
+      expect_footprint(area, 3, 4'b0010, "RB-B close out of the filter");
+      replay_slots(area, 4'b0010, 1'b1, "RB-B rebuilt by a close that adds nothing");
+      case_result("RB-B close skipped by the filter, then read once the filter lost the region", start_errors);
+
+      // a snoop clear and an epoch change meet a footprint below the threshold
+      start_errors = errors;
+      area = region('hF30);
+      build_confident(area, 1);
+      check_counters("snoop footprint");
+      snoop(area);
+      settle(100);
+      read_counter(CNT_FP_WRITES, writes);
+      close_slots(area, 2, 2);
+      check_counters("RB-C close after the snoop");
+      counter_delta(CNT_FP_WRITES, writes, 1, "RB-C close after the snoop");
+      replay_slots(area, 4'b1100, 1'b1, "RB-C footprint written after the snoop");
+      for (int delay = 0; delay <= 12; delay += 2)
+        build_confident(region('hF40 + delay), 1);
+      check_counters("snoop stage footprints");
+      for (int delay = 0; delay <= 12; delay += 2) begin
+        area = region('hF40 + delay);
+        close_slots(area, 2, 2, 8);
+        snoop(area, 3 + delay);
+        settle(200);
+        forbid_region(area);
+        replay_slots(area, 4'b0000, 1'b0, $sformatf("RB-C snoop %0d cycles around a rebuilding close", delay));
+      end
+      check_counters("snoops around rebuilding closes");
+      for (int delay = 0; delay <= 12; delay += 3) begin
+        int write_id;
+        area = region('hF50 + delay);
+        build_confident(area, 1);
+        check_counters("epoch stage footprint");
+        close_slots(area, 2, 2, 8);
+        write_id = axi_write_start(REG_EPOCH, {28'h0, 4'(delay / 3 + 1)}, 4'hF, 1 + delay, 1 + delay);
+        axi_wait(write_id);
+        settle(300);
+        forbid_region(area);
+        replay_slots(area, 4'b0000, 1'b0, $sformatf("RB-C EPOCH write %0d cycles around a rebuilding close", delay));
+      end
+      check_counters("epoch changes around rebuilding closes");
+      case_result("RB-C snoop clear and epoch change against footprints below the threshold", start_errors);
+
+      // an epoch change during the init sweep sweeps all 256 rows after it
+      start_errors = errors;
+      for (int late = 0; late < 2; late++) begin
+        core_reset_hold = 1'b1;
+        wait_cycles(6);
+        core_reset_hold = 1'b0;
+        release_cycle = cycle;
+        wait_cycles(late ? 190 : 40);
+        axi_write(REG_EPOCH, {28'h0, 4'(9 + late)});
+        axi_read(REG_STATUS, data);
+        expect_value("RB-D STATUS with both sweeps", data, 3);
+        wait_fetch_ready();
+        ready_cycle = cycle;
+        while (cycle < ready_cycle + 200)
+          tick();
+        axi_read(REG_STATUS, data);
+        expect_value($sformatf("RB-D STATUS 200 cycles after an init sweep of %0d cycles with an epoch change in it",
+                               ready_cycle - release_cycle), data, 2);
+        while (cycle < ready_cycle + 280)
+          tick();
+        axi_read(REG_STATUS, data);
+        expect_value("RB-D STATUS 280 cycles after the init sweep", data, 0);
+      end
+      set_ctrl(1'b1, 1'b1);
+      set_threshold(2'd3);
+      area = region('hF58);
+      build_footprint(area, 2);
+      check_counters("after the sweeps");
+      replay_slots(area, 4'b0011, 1'b1, "RB-D replay after the sweeps");
+      case_result("RB-D epoch change during the init sweep", start_errors);
+
+      // A close right behind a decrement of its region reads the store, because the filter is not trusted
+      // while the decrement is in flight, and then finds the footprint below the threshold. With a gap, the
+      // decrement is written first and the filter skips the close.
+      start_errors = errors;
+      area = region('hF60);
+      build_footprint(area, 2);
+      check_counters("decrement footprint");
+      read_counter(CNT_FP_WRITES, writes);
+      lower_once(area);
+      close_slots(area, 1, 1);
+      settle(100);
+      counter_delta(CNT_FP_WRITES, writes, 1, "RB-E close right behind a decrement");
+      replay_slots(area, 4'b0010, 1'b1, "RB-E close right behind a decrement rebuilds");
+      area = region('hF61);
+      build_footprint(area, 2);
+      check_counters("decrement footprint with a gap");
+      read_counter(CNT_FP_WRITES, writes);
+      lower_once(area);
+      close_slots(area, 1, 1, 40);
+      check_counters("RB-E close 40 cycles after a decrement");
+      counter_delta(CNT_FP_WRITES, writes, 0, "RB-E close 40 cycles after a decrement");
+      replay_slots(area, 4'b0011, 1'b0, "RB-E close after the decrement is skipped");
+      case_result("RB-E close behind a decrement of its region", start_errors);
+
+      // A close that the filter skips while an earlier close of its region is in flight is judged on the
+      // entry from before that close. When that close rebuilds, the skipped close's offsets are not stored.
+      start_errors = errors;
+      area = region('hF68);
+      build_confident(area, 2);
+      check_counters("in-flight footprint");
+      read_counter(CNT_FP_WRITES, writes);
+      close_slots(area, 2, 1);
+      close_slots(area, 0, 1);
+      settle(100);
+      counter_delta(CNT_FP_WRITES, writes, 1, "RB-F close skipped behind a rebuilding close");
+      replay_slots(area, 4'b0100, 1'b1, "RB-F only the rebuilding close's slot is stored");
+      case_result("RB-F close skipped behind a rebuilding close of its region", start_errors);
+
+      // A close that adds an offset updates its region's filter entry without making it younger, so four
+      // allocations after its first the entry is replaced and the next close of the region reads the store.
+      start_errors = errors;
+      area = region('hFE0);
+      build_footprint(area, 2);
+      build_footprint(region('hFE1), 1);
+      build_footprint(region('hFE2), 1);
+      close_slots(area, 2, 1);
+      build_footprint(region('hFE3), 1);
+      build_footprint(region('hFE4), 1);
+      check_counters("RB-H filter entries");
+      lower_once(area);
+      read_counter(CNT_FP_WRITES, writes);
+      close_slots(area, 1, 1, 40);
+      check_counters("RB-H close after the entry was replaced");
+      counter_delta(CNT_FP_WRITES, writes, 1, "RB-H close after the entry was replaced");
+      replay_slots(area, 4'b0010, 1'b1, "RB-H close after the entry was replaced rebuilds");
+      case_result("RB-H filter entry keeps its age when a close updates it", start_errors);
+
+      threshold_busy_port();
+      check_counters("end of the rebuild test");
+    endtask
+
+
+    // A threshold written while the store port is busy. A close waits behind the decrement that its region
+    // record made, and a replay read waits behind a run of closes. The threshold in force at each tag check
+    // decides, so one switch point must separate the writes that the new value decides from the rest.
+    task threshold_busy_port();
+      logic [35:0] area;
+      int          start_errors;
+      int unsigned writes;
+      int unsigned replays;
+      int unsigned value;
+      int          offsets[2][$];
+      bit          decided[2][$];
+      int          late_new;
+      int          switches;
+
+      start_errors = errors;
+      for (int i = 0; i < 16; i++)
+        build_footprint(region('hF70 + i), 2);
+      check_counters("busy port close footprints");
+      for (int i = 0; i < 16; i++) begin
+        logic [1:0] old_threshold;
+        logic [1:0] new_threshold;
+        int         write_id;
+        bit         rebuilt;
+        area = region('hF70 + i);
+        old_threshold = i < 8 ? 2'd0 : 2'd3;
+        new_threshold = i < 8 ? 2'd3 : 2'd0;
+        set_threshold(old_threshold);
+        read_counter(CNT_FP_WRITES, writes);
+        lower_once(area);
+        close_slots(area, 1, 1);
+        write_id = axi_write_start(REG_CTRL, {28'h0, new_threshold, 2'b11}, 4'hF, i % 8, i % 8);
+        axi_wait(write_id);
+        wait_idle();
+        settle(60);
+        read_counter(CNT_FP_WRITES, value);
+        rebuilt = value - writes == 1;
+        if (value - writes > 1)
+          fail($sformatf("RB-G close behind a decrement wrote %0d times", value - writes));
+        offsets[i / 8].push_back(int'(ctrl_history[ctrl_history.size() - 1].edge_number) - int'(last_record_cycle));
+        decided[i / 8].push_back(rebuilt == (new_threshold == 2'd3));
+      end
+      for (int direction = 0; direction < 2; direction++) begin
+        int  new_seen;
+        int  old_seen;
+        new_seen = 0;
+        old_seen = 0;
+        foreach (offsets[direction][a]) begin
+          $display("NOTE RB-G close check, threshold written %0d cycles after the close record: %s value decides",
+                   offsets[direction][a], decided[direction][a] ? "new" : "old");
+          if (decided[direction][a])
+            new_seen++;
+          else
+            old_seen++;
+          foreach (offsets[direction][b])
+            if (offsets[direction][a] < offsets[direction][b] && !decided[direction][a] && decided[direction][b])
+              fail($sformatf("RB-G close check: the write at %0d took the old value but the one at %0d the new",
+                             offsets[direction][a], offsets[direction][b]));
+        end
+        if (new_seen == 0 || old_seen == 0)
+          fail($sformatf("RB-G close check: new value decided %0d times, old %0d", new_seen, old_seen));
+      end
+      check_counters("busy port closes");
+
+      // replay reads behind a run of closes of new regions
+      for (int i = 0; i < 16; i++)
+        build_confident(region('hF90 + i), 2);
+      check_counters("busy port replay footprints");
+      late_new = 0;
+      for (int i = 0; i < 16; i++) begin
+        logic [1:0]  old_threshold;
+        logic [1:0]  new_threshold;
+        int          id;
+        int          write_id;
+        int          offset;
+        bit          pass;
+        bit          new_decides;
+        area = region('hF90 + i);
+        old_threshold = i < 8 ? 2'd3 : 2'd0;
+        new_threshold = i < 8 ? 2'd0 : 2'd3;
+        set_threshold(old_threshold);
+        read_counter(CNT_FP_REPLAYS, replays);
+        for (int j = 0; j < 12; j++)
+          run_branch(slot_pc(region('hFC0 + 16 * i + j), 0), slot_target(region('hFC0 + 16 * i + j), 0), slot_type(0));
+        close_footprint();
+        wait_cycles(12 + i % 4);
+        id = probe(address_in(area, 12'hFE0));
+        write_id = axi_write_start(REG_CTRL, {28'h0, new_threshold, 2'b11}, 4'hF, i % 8, i % 8);
+        axi_wait(write_id);
+        wait_idle();
+        wait_cycles(30);
+        read_counter(CNT_FP_REPLAYS, value);
+        pass = value - replays == 1;
+        new_decides = pass == (new_threshold == 2'd0);
+        offset = int'(ctrl_history[ctrl_history.size() - 1].edge_number) - int'(probe_accepted[id]);
+        $display("NOTE RB-G replay read behind closes, threshold written at E%s%0d: %s value decides",
+                 offset < 0 ? "" : "+", offset, new_decides ? "new" : "old");
+        if (offset <= 4 && !new_decides)
+          fail($sformatf("RB-G replay read: threshold written at E%0d, before any tag check, did not decide", offset));
+        if (offset >= 10 && new_decides)
+          fail($sformatf("RB-G replay read: threshold written at E+%0d, after the latest tag check, decided", offset));
+        if (offset >= 5 && new_decides)
+          late_new++;
+        settle(40);
+      end
+      if (late_new == 0)
+        fail("RB-G replay read: no write at E+5 or later was decided by the new value, so no check waited for the port");
+      check_counters("busy port replays");
+      case_result("RB-G threshold written while the store port is busy", start_errors);
+    endtask
+
+    // The recent-replay list is first filled with regions that hold no footprint, so that the bench knows it,
+    // and each region of the program is then entered alone and its footprint probed.
+    task sample_program(logic [35:0] areas[$], int round, inout int unsigned judged, inout int unsigned rebuilt_replays);
+      int unsigned replays;
+      int unsigned value;
+      for (int i = 0; i < 4; i++)
+        enter_and_wait(region('h4100 + 8 * round + i));
+      if (replay_on)
+        replay_trusted = 1'b1;
+      foreach (areas[n]) begin
+        footprint_t stored;
+        logic [8:0] index;
+        bit         known;
+        bit         wanted;
+        index = areas[n][8:0];
+        stored = store[index];
+        known = !store_unknown[index] && !poisoned(areas[n]) && replay_on;
+        wanted = stored.valid && stored.tag == areas[n][35:9] && stored.epoch == core_epoch
+                 && stored.confidence >= ctrl_model[3:2];
+        read_counter(CNT_FP_REPLAYS, replays);
+        enter_and_wait(areas[n]);
+        for (int k = 0; k < 8; k++)
+          if (stored.slots[k].used)
+            lookup({areas[n], stored.slots[k].offset});
+        wait_idle();
+        wait_cycles(8);
+        read_counter(CNT_FP_REPLAYS, value);
+        if (known) begin
+          expect_value($sformatf("round %0d: replay of region %h (bench confidence %0d, threshold %0d)", round,
+                                 areas[n], stored.confidence, ctrl_model[3:2]), value - replays, wanted);
+          judged++;
+        end
+        if (known && wanted && store_rebuilt[index] && value - replays == 1)
+          rebuilt_replays++;
+      end
+    endtask
+
+    task test_random_rebuild();
+      logic [35:0]  areas[$];
+      int           rounds;
+      int unsigned  replayed_hits;
+      int unsigned  rebuilt_replays;
+      int unsigned  judged;
+      int unsigned  thresholds_used[4];
+
+      power_up();
+      random_program(6 + seed % 3, 14);
+      foreach (trace[i]) begin
+        bit known;
+        known = 1'b0;
+        foreach (areas[n])
+          if (areas[n] == region_of(trace[i].pc))
+            known = 1'b1;
+        if (!known)
+          areas.push_back(region_of(trace[i].pc));
+      end
+      rounds = 5;
+      replayed_hits = 0;
+      rebuilt_replays = 0;
+      judged = 0;
+      for (int round = 0; round < rounds; round++) begin
+        int         length;
+        logic [1:0] threshold;
+        threshold = 2'((seed + round) % 4);
+        thresholds_used[threshold]++;
+        set_epoch(4'(round + 1));
+        settle(300);
+        axi_write(REG_CTRL, {28'h0, threshold, chance(90), 1'b1});
+        clear_counters();
+        settle(100);
+        foreach (exact[i])
+          exact[i] = 1'b1;
+        traffic_on(random_below(30), 3 + random_below(8));
+        length = 900 + random_below(600);
+        for (int i = 0; i < length; i++) begin
+          if (random_below(1000) < 2)
+            snoop(region_of(trace[random_below(trace.size())].pc));
+          if (read_queue.size() == 0 && !read_active && chance(5))
+            void'(axi_read_start(12'(4 * random_below(80)), random_below(2), random_below(3)));
+          if (i == length / 2 && chance(40))
+            void'(axi_write_start(REG_EPOCH, 32'(random_below(16)), 4'hF, random_below(2), random_below(2), random_below(2)));
+          if (i == length / 3 && round == 1 + seed % 3)
+            core_reset_hold = 1'b1;
+          if (i == length / 3 + 5)
+            core_reset_hold = 1'b0;
+          if (i == 2 * length / 3 && round == 2 + seed % 2)
+            axi_reset_hold = 1'b1;
+          if (i == 2 * length / 3 + 4 + seed % 3 && round == 2 + seed % 2) begin
+            axi_reset_hold = 1'b0;
+            void'(axi_write_start(REG_CTRL, {28'h0, threshold, 2'b11}, 4'hF, 2, 2, 0));
+          end
+          if (i % 400 == 399 && chance(30))
+            void'(axi_write_start(REG_CTRL, {28'h0, 2'(random_below(4)), 2'b11}, 4'(1 + random_below(15))));
+          tick();
+        end
+        stop_traffic();
+        check_counters($sformatf("random rebuild round %0d", round), 300);
+        replayed_hits += hits_replayed;
+        sample_program(areas, round, judged, rebuilt_replays);
+        check_counters($sformatf("random rebuild sample %0d", round), 100);
+        probe_program();
+        check_counters($sformatf("random rebuild probes %0d", round), 100);
+        replayed_hits += hits_replayed;
+      end
+      $display("NOTE random rebuild: thresholds %0d %0d %0d %0d rounds, %0d replayed hits, %0d rebuilds in the bench (%0d undecided), %0d region entries judged, %0d rebuilt footprints replayed",
+               thresholds_used[0], thresholds_used[1], thresholds_used[2], thresholds_used[3], replayed_hits,
+               rebuilds_modeled, rebuilds_undecided, judged, rebuilt_replays);
+      if (replayed_hits == 0)
+        fail("random rebuild: no replayed prediction in the run");
+      if (rebuilds_modeled == 0)
+        fail("random rebuild: no close found its own footprint below the threshold");
+    endtask
+
   endclass
