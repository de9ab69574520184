  class frp_tb_runner;

    task wait_cycles(int count);
      repeat (count)
        tick();
    endtask

    function bit ports_idle();
      return fetch_queue.size() == 0 && retire_queue.size() == 0 && snoop_queue.size() == 0 && pending.size() == 0
             && !fetch_loop_on && !trace_fetch_on && !trace_retire_on && !retire_offered
             && write_queue.size() == 0 && read_queue.size() == 0 && !write_active && !read_active;
    endfunction

    task wait_idle();
      int unsigned start;
      start = cycle;
      while (!ports_idle()) begin
        tick();
        if (cycle - start > 5000) begin
          fail("ports did not drain");
          return;
        end
      end
    endtask

    // no traffic, and time for the queues, updates and drains to finish
    task settle(int count = 160);
      fetch_loop_on = 1'b0;
      trace_fetch_on = 1'b0;
      trace_retire_on = 1'b0;
      wait_idle();
      wait_cycles(count);
    endtask

    // AXI accesses
    function int axi_write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                               int address_delay = 0, int data_delay = 0, int response_delay = 0);
      axi_op_t op;
      axi_ops++;
      op.id = axi_ops;
      op.address = address;
      op.data = data;
      op.strobe = strobe;
      op.prot = 3'(random_below(8));
      op.address_delay = address_delay;
      op.data_delay = data_delay;
      op.response_delay = response_delay;
      write_queue.push_back(op);
      return op.id;
    endfunction

    function int axi_read_start(logic [11:0] address, int address_delay = 0, int response_delay = 0);
      axi_op_t op;
      axi_ops++;
      op.id = axi_ops;
      op.address = address;
      op.data = '0;
      op.strobe = '0;
      op.prot = 3'(random_below(8));
      op.address_delay = address_delay;
      op.data_delay = 0;
      op.response_delay = response_delay;
      read_queue.push_back(op);
      return op.id;
    endfunction

    task axi_wait(int id);
      int unsigned start;
      start = cycle;
      while (!axi_done.exists(id)) begin
        tick();
        if (cycle - start > 2000) begin
          fail($sformatf("AXI access %0d never completed", id));
          return;
        end
      end
    endtask

    task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      int id;
      id = axi_write_start(address, data, strobe, random_below(2), random_below(2), random_below(2));
      axi_wait(id);
    endtask

    task axi_read(logic [11:0] address, output logic [31:0] data);
      int id;
      id = axi_read_start(address, random_below(2), random_below(2));
      axi_wait(id);
      data = axi_data.exists(id) ? axi_data[id] : 32'h0;
    endtask

    task wait_probes();
      int unsigned start;
      start = cycle;
      while (fetch_queue.size() != 0 || (pending.size() != 0 && pending[pending.size() - 1].id != 0)) begin
        tick();
        if (cycle - start > 2000) begin
          fail("probes never answered");
          return;
        end
      end
    endtask

    task read_counter(int number, output int unsigned value);
      logic [31:0] data;
      axi_read(REG_COUNTER_BASE + 12'(4 * number), data);
      value = data;
    endtask

    task set_ctrl(bit capture, bit replay);
      axi_write(REG_CTRL, {30'h0, replay, capture});
      wait_cycles(4);
    endtask

    task set_epoch(logic [3:0] value);
      axi_write(REG_EPOCH, {28'h0, value});
      wait_cycles(4);
    endtask

    task clear_counters();
      settle(40);
      axi_write(REG_COUNTER_CLEAR, 32'h1);
      wait_cycles(8);
    endtask

    // every counter against the bench, after the ports are quiet
    task check_counters(string where, int count = 200);
      int unsigned value[COUNTERS];
      settle(count);
      for (int number = 0; number < COUNTERS; number++)
        read_counter(number, value[number]);
      trust_resolves(value[CNT_RESOLVE_DROPS]);
      for (int number = 0; number < COUNTERS; number++) begin
        string what;
        what = $sformatf("%s: %s", where, counter_name(number));
        case (number)
          CNT_LOOKUPS, CNT_REGION_ENTRIES, CNT_RETIRE_STALLS, CNT_SNOOP_INVALS:
            expect_value(what, value[number], expected[number]);
          CNT_BTB_HITS:
            if (value[number] < hits_live || value[number] > hits_seen)
              fail($sformatf("%s: %0d, expected %0d to %0d", what, value[number], hits_live, hits_seen));
          CNT_REPLAY_HITS:
            if (value[number] > hits_replayed)
              fail($sformatf("%s: %0d, expected at most %0d", what, value[number], hits_replayed));
          CNT_RESOLVES:
            expect_value($sformatf("%s and RESOLVE_DROPS", what), value[number] + value[CNT_RESOLVE_DROPS], mispredicts_seen);
          CNT_RESOLVE_DROPS: ;
          CNT_FP_WRITES:
            if (exact[number])
              expect_value(what, value[number], expected[number]);
            else if (value[number] > closes_bound)
              fail($sformatf("%s: %0d, more than the %0d closes", what, value[number], closes_bound));
          CNT_DROPPED:
            if (exact[number])
              expect_value(what, value[number], expected[number]);
            else if (value[number] > dropped_bound)
              fail($sformatf("%s: %0d, more than the %0d far branches", what, value[number], dropped_bound));
          CNT_CONF_INVALS:
            if (exact[number])
              expect_value(what, value[number], expected[number]);
            else if (value[number] > decrements_bound)
              fail($sformatf("%s: %0d, more than the %0d decrements", what, value[number], decrements_bound));
          CNT_FP_REPLAYS:
            if (exact[number])
              expect_value(what, value[number], expected[number]);
            else if (value[number] > expected[CNT_REGION_ENTRIES])
              fail($sformatf("%s: %0d, more than the region entries", what, value[number]));
          CNT_DRAINS:
            if (exact[number] && exact[CNT_FP_REPLAYS])
              expect_value(what, value[number], expected[number]);
            else if (value[number] > 8 * expected[CNT_REGION_ENTRIES])
              fail($sformatf("%s: %0d, more than the replays could insert", what, value[number]));
          default: ;
        endcase
      end
      if (value[CNT_BTB_HITS] + value[CNT_REPLAY_HITS] != hits_seen)
        fail($sformatf("%s: BTB_HITS %0d and REPLAY_HITS %0d do not add up to the %0d hits seen",
                       where, value[CNT_BTB_HITS], value[CNT_REPLAY_HITS], hits_seen));
      mark_drained();
      inserts_since_settle = 0;
    endtask

    // traffic tasks
    function void lookup(logic [47:0] address);
      probe_t item;
      item.address = address;
      item.id = 0;
      fetch_queue.push_back(item);
    endfunction

    function int probe(logic [47:0] address);
      probe_t item;
      probe_count++;
      item.address = address;
      item.id = probe_count;
      fetch_queue.push_back(item);
      return item.id;
    endfunction

    function int probe_expect(logic [47:0] address, bit hit, logic [47:0] pc = '0, logic [2:0] btype = '0,
                                        logic [47:0] target = '0, bit replayed = 1'b0);
      int          id;
      prediction_t wanted;
      id = probe(address);
      wanted = '0;
      if (hit) begin
        wanted.hit = 1'b1;
        wanted.offset = pc[4:0];
        wanted.btype = btype;
        wanted.target = target;
        wanted.replayed = replayed;
      end
      expected_exact[id] = wanted;
      return id;
    endfunction

    function void retire_record(record_t record, int gap = 0);
      retire_item_t item;
      item.record = record;
      item.gap = gap;
      retire_queue.push_back(item);
    endfunction

    function record_t branch(logic [47:0] pc, logic [47:0] target, logic [2:0] btype,
                                       bit mispredict = 1'b0, bit replayed = 1'b0);
      record_t record;
      record.pc = pc;
      record.target = target;
      record.btype = btype;
      record.mispredict = mispredict;
      record.replayed = replayed;
      return record;
    endfunction

    // a mispredicted branch, spaced so that the resolve-update queue never fills
    function void teach(logic [47:0] pc, logic [47:0] target, logic [2:0] btype, bit replayed = 1'b0);
      retire_record(branch(pc, target, btype, 1'b1, replayed), 6);
    endfunction

    function void run_branch(logic [47:0] pc, logic [47:0] target, logic [2:0] btype);
      retire_record(branch(pc, target, btype));
    endfunction

    function void close_footprint();
      logic [47:0] pc;
      pc = address_in(region(FLUSH_REGION), 12'h7E0);
      run_branch(pc, far_target(pc), TYPE_JUMP);
    endfunction

    function void snoop(logic [35:0] area, int gap = 0);
      snoop_item_t item;
      item.region = area;
      item.gap = gap;
      snoop_queue.push_back(item);
    endfunction

    task counter_delta(int number, int unsigned old_value, int unsigned wanted, string what);
      int unsigned value;
      read_counter(number, value);
      expect_value($sformatf("%s: %s change", what, counter_name(number)), value - old_value, wanted);
    endtask

    function void expect_first_accesses(int earlier[4], bit [3:0] ports, string what);
      string names[4];
      names = '{"fetch", "retire", "snoop", "AXI"};
      for (int port = 0; port < 4; port++)
        if (ports[port] && first_accesses[port] == earlier[port])
          fail($sformatf("%s: no %s access in the first cycle after the reset", what, names[port]));
    endfunction

    function void case_passed(string id);
      $display("CASE %s passed", id);
    endfunction

    // resets
    task wait_fetch_ready();
      int unsigned start;
      start = cycle;
      while (!(core_running && fetch_ready === 1'b1)) begin
        tick();
        if (cycle - start > 2000) begin
          fail("fetch_ready never rose");
          return;
        end
      end
    endtask

    task power_up();
      logic [31:0] data;
      if (!power_up_low) begin
        core_reset_hold = 1'b0;
        axi_reset_hold = 1'b0;
        wait_cycles(3);
        core_reset_hold = 1'b1;
        axi_reset_hold = 1'b1;
      end
      wait_cycles(12);
      core_reset_hold = 1'b0;
      axi_reset_hold = 1'b0;
      wait_fetch_ready();
      $display("init sweep took %0d cycles", sweep_cycles);
      axi_read(REG_CTRL, data);
      axi_read(REG_EPOCH, data);
      axi_read(REG_INFO, data);
      axi_read(REG_STATUS, data);
      expect_value("STATUS after the init sweep", data, 0);
    endtask

    // workload and random programs
    function logic [47:0] visit(logic [35:0] area, logic [11:0] entry, int branches,
                                          logic [47:0] exit_target, logic [2:0] exit_type);
      logic [47:0] pc;
      logic [47:0] from;
      from = address_in(area, entry);
      for (int i = 0; i < branches; i++) begin
        logic [47:0] target;
        pc = from + 48'(4 + 4 * random_below(6));
        target = pc + 48'(32 + 4 * random_below(12));
        if (target[47:12] != area)
          break;
        trace.push_back(branch(pc, target, chance(50) ? TYPE_COND : TYPE_JUMP));
        from = target;
      end
      pc = from + 48'(4 + 4 * random_below(6));
      trace.push_back(branch(pc, exit_target, exit_type));
      return pc;
    endfunction

    // a loop in one region calling a leaf in the next
    function void call_loop(logic [35:0] caller, logic [35:0] leaf);
      logic [47:0] head;
      logic [47:0] call_pc;
      logic [47:0] leaf_entry;
      logic [47:0] return_pc;
      logic [47:0] after_call;
      logic [47:0] back_edge;
      head = address_in(caller, 12'h100);
      call_pc = address_in(caller, 12'h11C);
      after_call = address_in(caller, 12'h120);
      back_edge = address_in(caller, 12'h134);
      leaf_entry = address_in(leaf, 12'h040);
      return_pc = address_in(leaf, 12'h058);
      trace.push_back(branch(call_pc, leaf_entry, TYPE_CALL));
      trace.push_back(branch(return_pc, after_call, TYPE_RETURN));
      trace.push_back(branch(back_edge, head, TYPE_COND));
    endfunction

    // directed footprint branches: one per 64-byte step, so all in bank 0 and in sets of their own
    function logic [47:0] slot_pc(logic [35:0] area, int k);
      return address_in(area, 12'(12'h100 + 64 * k + 4 * (k % 4)));
    endfunction

    function logic [47:0] slot_target(logic [35:0] area, int k);
      return address_in(area, 12'(12'h900 + 16 * k));
    endfunction

    function logic [2:0] slot_type(int k);
      return 3'(1 + k % 6);
    endfunction

    function void build_footprint(logic [35:0] area, int count);
      for (int k = 0; k < count; k++)
        run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
      close_footprint();
    endfunction

    function void probe_slots(logic [35:0] area, int count, bit replayed);
      for (int k = 0; k < count; k++)
        void'(probe_expect(block_of(slot_pc(area, k)), 1'b1, slot_pc(area, k), slot_type(k),
                           slot_target(area, k), replayed));
    endfunction

    // BTB words that toggle every field, four to a set in each bank
    function logic [47:0] way_pc(int bank, int pattern, int way);
      logic [7:0]  upper;
      logic [15:0] tag;
      logic [4:0]  offset;
      upper = pattern == 0 ? 8'h55 : 8'hAA;
      tag = pattern == 0 ? 16'h5555 : 16'hAAAA;
      offset = pattern == 0 ? 5'(5'h0A + way) : 5'(5'h15 - way);
      return {CODE_TOP, upper, tag, 2'(way), 6'h15, 1'(bank), offset};
    endfunction

    // slot words that toggle every field, one footprint per slot macro and pattern
    function logic [47:0] pattern_pc(int macro_index, int pattern, int k);
      logic [35:0] area;
      logic [11:0] offset;
      area = {CODE_TOP, pattern == 0 ? 17'h0AAAA : 17'h15555, 3'(macro_index), pattern == 0 ? 6'h15 : 6'h2A};
      offset = (pattern == 0 ? 12'h555 : 12'hAAA) ^ 12'(k << 7) ^ 12'(macro_index << 4);
      return {area, offset};
    endfunction

    function logic [47:0] pattern_target(int macro_index, int pattern, int k);
      logic [47:0] pc;
      pc = pattern_pc(macro_index, pattern, k);
      if (k % 2 == 0)
        return {pc[47:12], (pattern == 0 ? 12'hA5A : 12'h5A5) ^ 12'(k << 8)};
      return pattern == 0 ? pc + 48'h5555 - 48'(k) : pc - 48'h2AAB + 48'(k);
    endfunction

    function void probe_pattern(int macro_index, int pattern);
      for (int k = 0; k < 8; k++)
        void'(probe_expect(pattern_pc(macro_index, pattern, k), 1'b1, pattern_pc(macro_index, pattern, k),
                           3'(1 + (k + 3 * pattern) % 6), pattern_target(macro_index, pattern, k), 1'b1));
    endfunction

    // a region known never to have been replayed may not be predicted from a footprint
    function void forbid_region(logic [35:0] area);
      logic [70:0] entries[$];
      foreach (legal[entry])
        if (entry[70:53] == area[17:0])
          entries.push_back(entry);
      foreach (entries[i])
        legal[entries[i]][1] = 1'b0;
      drop_replayed(area, 1'b0);
    endfunction

    function void enter(logic [35:0] area);
      lookup(address_in(area, 12'hFE0));
    endfunction

    task enter_and_wait(logic [35:0] area, int count = 24);
      enter(area);
      wait_idle();
      wait_cycles(count);
    endtask

    function void stop_traffic();
      fetch_loop_on = 1'b0;
      trace_fetch_on = 1'b0;
      trace_retire_on = 1'b0;
    endfunction

    // a random program of region visits, repeated
    function void random_program(int regions, int visits, int base = 'h200, int step = 5);
      logic [35:0] areas[$];
      logic [47:0] entries[$];
      trace.delete();
      for (int i = 0; i < regions; i++) begin
        int number;
        number = base + step * i;
        if (i == regions - 1)
          number = areas.size() != 0 ? int'(areas[0][25:0]) + 512 : number;
        areas.push_back(region(number));
        entries.push_back(address_in(region(number), 12'(32 * random_below(16))));
      end
      for (int v = 0; v < visits; v++) begin
        int          from;
        int          to;
        logic [47:0] exit_target;
        logic [2:0]  exit_type;
        from = v % regions;
        to = random_below(regions);
        exit_target = entries[to];
        exit_type = chance(50) ? TYPE_CALL : TYPE_JUMP;
        if (chance(15))
          exit_type = chance(50) ? TYPE_IND_CALL : TYPE_RETURN;
        void'(visit(areas[from], entries[from][11:0], 1 + random_below(4), exit_target, exit_type));
        if (chance(10)) begin
          logic [47:0] pc;
          pc = trace[trace.size() - 1].pc;
          trace.push_back(branch(pc + 48'd64, far_target(pc), TYPE_IND_JUMP));
          trace.push_back(branch(pc + 48'd96, pc + 48'h40000, TYPE_JUMP));
          trace.push_back(branch(pc + 48'd128, exit_target, exit_type));
        end
      end
    endfunction

    task traffic_on(int gap_percent, int noise_percent);
      trace_gap_percent = gap_percent;
      trace_noise_percent = noise_percent;
      retire_step = 0;
      retire_offered = 1'b0;
      fetch_trace_start();
      trace_fetch_on = 1'b1;
      trace_retire_on = 1'b1;
    endtask

    // every branch of the program, probed at its block and at its own offset
    task probe_program();
      foreach (trace[i]) begin
        lookup({trace[i].pc[47:5], 5'd0});
        lookup(trace[i].pc);
      end
      wait_idle();
      wait_cycles(8);
    endtask

    task test_basic();
      logic [35:0] area;
      logic [35:0] other;
      logic [47:0] pc[8];
      logic [47:0] target[8];
      int          start_errors;
      int unsigned hits_before;

      power_up();

      // an empty BTB
      for (int i = 0; i < 32; i++)
        lookup(address_in(region(16 + i), 12'(32 * i + i)));
      wait_idle();

      // resolve updates of every type
      area = region(16);
      other = region(17);
      pc[0] = address_in(area, 12'h044);
      pc[1] = address_in(area, 12'h04C);
      pc[2] = address_in(area, 12'h05F);
      pc[3] = address_in(area, 12'h0A0);
      pc[4] = address_in(area, 12'h3F1);
      pc[5] = address_in(area, 12'hFFC);
      pc[6] = address_in(area, 12'h264);
      pc[7] = address_in(area, 12'h284);
      target[0] = address_in(area, 12'h100);
      target[1] = address_in(other, 12'h020);
      target[2] = pc[2] + 48'h12_3456;
      target[3] = pc[3] - 48'h400;
      target[4] = address_in(region(9000), 12'h7F0);
      target[5] = pc[5] + 48'd4;
      target[6] = far_target(pc[6]);
      target[7] = address_in(area, 12'h000);
      for (int i = 0; i < 6; i++)
        teach(pc[i], target[i], 3'(i + 1));
      teach(pc[6], target[6], TYPE_JUMP);
      retire_record(branch(pc[7], target[7], TYPE_NONE, 1'b1), 3);
      retire_record(branch(pc[7] + 48'd4, target[7], TYPE_RESERVED, 1'b1), 3);
      check_counters("resolve updates");
      expect_value("resolve updates accepted", mispredicts_seen, 7);

      start_errors = errors;
      hits_before = hits_seen;
      void'(probe_expect(address_in(area, 12'h040), 1'b1, pc[0], TYPE_COND, target[0]));
      void'(probe_expect(address_in(area, 12'h045), 1'b1, pc[1], TYPE_JUMP, target[1]));
      void'(probe_expect(address_in(area, 12'h04D), 1'b1, pc[2], TYPE_CALL, target[2]));
      void'(probe_expect(address_in(area, 12'h05F), 1'b1, pc[2], TYPE_CALL, target[2]));
      void'(probe_expect(address_in(area, 12'h0A0), 1'b1, pc[3], TYPE_IND_JUMP, target[3]));
      void'(probe_expect(address_in(area, 12'h3E0), 1'b1, pc[4], TYPE_IND_CALL, target[4]));
      void'(probe_expect(address_in(area, 12'h3F2), 1'b0));
      void'(probe_expect(address_in(area, 12'hFE0), 1'b1, pc[5], TYPE_RETURN, target[5]));
      void'(probe_expect(address_in(area, 12'h260), 1'b0));
      void'(probe_expect(address_in(area, 12'h280), 1'b0));
      void'(probe_expect(address_in(region(16 + 'h40000), 12'h040), 1'b1, pc[0], TYPE_COND, target[0]));
      void'(probe_expect(address_in(region(16 + 'h10000), 12'h040), 1'b0));
      for (int i = 0; i < 64; i++)
        lookup(address_in(area, 12'(i * 64 + 32 * (i % 2) + i % 31)));
      wait_idle();
      wait_cycles(8);
      if (hits_seen - hits_before < 9)
        fail($sformatf("only %0d hits from the taught branches", hits_seen - hits_before));
      check_counters("probes");

      // capture and replay
      set_ctrl(1'b1, 1'b1);
      begin
        logic [35:0] first;
        logic [35:0] second;
        logic [47:0] p[5];
        logic [47:0] t[5];
        first = region(40);
        second = region(41);
        p[0] = address_in(first, 12'h100);
        t[0] = address_in(first, 12'h180);
        p[1] = address_in(first, 12'h188);
        t[1] = address_in(first, 12'h300);
        p[2] = address_in(first, 12'h310);
        t[2] = address_in(second, 12'h020);
        p[3] = address_in(second, 12'h030);
        t[3] = address_in(first, 12'h314);
        p[4] = address_in(first, 12'h330);
        t[4] = address_in(first, 12'h334);
        run_branch(p[0], t[0], TYPE_COND);
        run_branch(p[1], t[1], TYPE_JUMP);
        run_branch(p[2], t[2], TYPE_CALL);
        run_branch(p[3], t[3], TYPE_RETURN);
        run_branch(address_in(first, 12'h320), address_in(first, 12'h320) + 48'h4_0000, TYPE_IND_JUMP);
        run_branch(p[4], t[4], TYPE_IND_CALL);
        close_footprint();
        check_counters("footprints written");
        expect_value("FP_WRITES model", expected[CNT_FP_WRITES], 3);

        enter_and_wait(first);
        void'(probe_expect(address_in(first, 12'h100), 1'b1, p[0], TYPE_COND, t[0], 1'b1));
        void'(probe_expect(address_in(first, 12'h180), 1'b1, p[1], TYPE_JUMP, t[1], 1'b1));
        void'(probe_expect(address_in(first, 12'h300), 1'b1, p[2], TYPE_CALL, t[2], 1'b1));
        void'(probe_expect(address_in(first, 12'h324), 1'b1, p[4], TYPE_IND_CALL, t[4], 1'b1));
        void'(probe_expect(address_in(first, 12'h331), 1'b0));
        wait_idle();
        enter_and_wait(second);
        void'(probe_expect(address_in(second, 12'h020), 1'b1, p[3], TYPE_RETURN, t[3], 1'b1));
        wait_idle();
        check_counters("footprints replayed");
        expect_value("FP_REPLAYS model", expected[CNT_FP_REPLAYS], 2);

        // drained entries keep the replayed flag
        void'(probe_expect(address_in(first, 12'h100), 1'b1, p[0], TYPE_COND, t[0], 1'b1));
        void'(probe_expect(address_in(second, 12'h020), 1'b1, p[3], TYPE_RETURN, t[3], 1'b1));
        check_counters("after the drains");
      end

      // footprint and BTB words with alternating bits, through every slot macro and both banks
      for (int pattern = 0; pattern < 2; pattern++) begin
        for (int macro_index = 0; macro_index < 8; macro_index++)
          for (int k = 0; k < 8; k++)
            run_branch(pattern_pc(macro_index, pattern, k), pattern_target(macro_index, pattern, k),
                       3'(1 + (k + 3 * pattern) % 6));
        close_footprint();
        check_counters("patterned footprints");
        for (int macro_index = 0; macro_index < 8; macro_index++) begin
          enter(region_of(pattern_pc(macro_index, pattern, 0)));
          settle(60);
          probe_pattern(macro_index, pattern);
        end
        check_counters("patterned footprints drained");
      end
      for (int bank = 0; bank < 2; bank++)
        for (int pattern = 0; pattern < 2; pattern++)
          for (int way = 0; way < 4; way++) begin
            logic [47:0] branch_pc;
            logic [37:0] bits;
            branch_pc = way_pc(bank, pattern, way);
            bits = pattern == 0 ? 38'h15_5555_5555 : 38'h2A_AAAA_AAAA;
            teach(branch_pc, {branch_pc[47:38], bits} ^ 48'(way << 9), 3'(1 + (way + pattern) % 6));
          end
      check_counters("patterned BTB ways");
      for (int bank = 0; bank < 2; bank++)
        for (int pattern = 0; pattern < 2; pattern++)
          for (int way = 0; way < 4; way++)
            lookup(block_of(way_pc(bank, pattern, way)));
      wait_idle();
      if (hits_seen - hits_before < 9 + 16)
        fail("patterned BTB ways not found");

      // counters clear to zero and count again
      clear_counters();
      check_counters("after clear");
      for (int i = 0; i < 10; i++)
        lookup(address_in(area, 12'(i * 32)));
      check_counters("after clear and lookups");
      if (errors == start_errors)
        $display("basic checks passed");
    endtask

    task test_axi();
      logic [31:0] data;
      int          ids[$];
      int          id;
      int unsigned first_count;
      int unsigned value;

      power_up();

      // every ordering of address and data
      for (int order = 0; order < 12; order++) begin
        id = axi_write_start(REG_CTRL, 32'(order % 4), 4'hF, order % 3, (order / 3) % 3, order % 4);
        axi_wait(id);
        id = axi_read_start(REG_CTRL, order % 2, (order + 1) % 4);
        axi_wait(id);
        expect_value("CTRL after write", axi_data[id], order % 4);
      end

      // byte lanes
      axi_write(REG_CTRL, 32'h0);
      axi_write(REG_CTRL, 32'h3, 4'h0);
      axi_read(REG_CTRL, data);
      expect_value("CTRL after a write with no lanes", data, 0);
      axi_write(REG_CTRL, 32'hFFFF_FF03, 4'hE);
      axi_read(REG_CTRL, data);
      expect_value("CTRL after a write to lanes 3:1", data, 0);
      axi_write(REG_CTRL, 32'hFFFF_FFFF, 4'h1);
      axi_read(REG_CTRL, data);
      expect_value("CTRL after a write to lane 0", data, 3);
      axi_write(REG_CTRL, 32'hFFFF_FFFF);
      axi_read(REG_CTRL, data);
      expect_value("CTRL reserved bits", data, 3);
      axi_write(REG_EPOCH, 32'hFFFF_FFF5);
      axi_read(REG_EPOCH, data);
      expect_value("EPOCH reserved bits", data, 5);
      axi_write(REG_EPOCH, 32'h0000_000A, 4'h2);
      axi_read(REG_EPOCH, data);
      expect_value("EPOCH after a write to lane 1", data, 5);
      axi_read(REG_STATUS, data);
      expect_value("STATUS epoch sweep after EPOCH write", data[1], 1);

      // an EPOCH write during the sweep is answered at once, and restarts the sweep
      wait_cycles(100);
      axi_write(REG_EPOCH, 32'h6);
      wait_cycles(200);
      axi_read(REG_STATUS, data);
      expect_value("STATUS sweep restarted by a second write", data[1], 1);
      wait_cycles(120);
      axi_read(REG_STATUS, data);
      expect_value("STATUS after the sweep", data, 0);
      axi_write(REG_EPOCH, 32'h6);
      axi_read(REG_STATUS, data);
      expect_value("STATUS after writing the same epoch", data, 0);

      // read-only and unmapped addresses
      axi_read(REG_INFO, data);
      axi_write(REG_INFO, 32'hFFFF_FFFF);
      axi_write(REG_STATUS, 32'hFFFF_FFFF);
      axi_read(REG_INFO, data);
      axi_read(REG_STATUS, data);
      expect_value("STATUS after a write", data, 0);
      axi_read(REG_COUNTER_CLEAR, data);
      for (int i = 0; i < 7; i++) begin
        logic [11:0] address;
        case (i)
          0: address = 12'h014;
          1: address = 12'h018;
          2: address = 12'h0FC;
          3: address = 12'h134;
          4: address = 12'h200;
          5: address = 12'h800;
          default: address = 12'hFFC;
        endcase
        axi_write(address, 32'hFFFF_FFFF);
        axi_read(address, data);
      end

      // counters count, ignore writes and clear by lane 0 bit 0 only
      for (int i = 0; i < 40; i++)
        lookup(address_in(region(100 + i % 3), 12'(64 * i)));
      wait_idle();
      for (int number = 0; number < COUNTERS; number++)
        axi_write(REG_COUNTER_BASE + 12'(4 * number), 32'hFFFF_FFFF);
      check_counters("counters after writes to them");
      axi_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
      axi_write(REG_COUNTER_CLEAR, 32'h0000_0001, 4'hE);
      check_counters("counters after writes that do not clear");
      clear_counters();
      check_counters("counters after clear");

      // a read and a write in one AXI cycle, and reads around writes
      for (int i = 0; i < 16; i++) begin
        int write_id;
        int read_id;
        write_id = axi_write_start(i % 2 == 0 ? REG_CTRL : REG_EPOCH, 32'(random_below(16)), 4'hF,
                                   random_below(2), random_below(2), random_below(3));
        read_id = axi_read_start(i % 2 == 0 ? REG_CTRL : REG_EPOCH, random_below(3), random_below(3));
        axi_wait(write_id);
        axi_wait(read_id);
      end
      for (int i = 0; i < 24; i++) begin
        logic [11:0] address;
        address = 12'(4 * random_below(80));
        if (chance(50))
          ids.push_back(axi_read_start(address, random_below(3), random_below(4)));
        else if (address == REG_CTRL || address == REG_EPOCH || address >= 12'h140)
          ids.push_back(axi_write_start(address, 32'(random48()), 4'(random_below(16)), random_below(3),
                                        random_below(3), random_below(4)));
      end
      foreach (ids[i])
        axi_wait(ids[i]);

      // counter clear in mid-traffic
      set_ctrl(1'b0, 1'b0);
      for (int i = 0; i < 200; i++)
        lookup(address_in(region(120), 12'(32 * i)));
      wait_cycles(60);
      axi_write(REG_COUNTER_CLEAR, 32'h1);
      read_counter(CNT_LOOKUPS, first_count);
      wait_idle();
      wait_cycles(20);
      read_counter(CNT_LOOKUPS, value);
      if (value > expected[CNT_LOOKUPS] + 4 || value + 4 < expected[CNT_LOOKUPS] || value <= first_count)
        fail($sformatf("LOOKUPS %0d after a clear in traffic, expected about %0d", value, expected[CNT_LOOKUPS]));
      clear_counters();

      // the init sweep shows in STATUS
      core_reset_hold = 1'b1;
      wait_cycles(3);
      core_reset_hold = 1'b0;
      wait_cycles(40);
      axi_read(REG_STATUS, data);
      expect_value("STATUS during the init sweep", data[0], 1);
      wait_fetch_ready();
      wait_cycles(4);
      axi_read(REG_STATUS, data);
      expect_value("STATUS after the init sweep", data, 0);
      axi_read(REG_EPOCH, data);
      check_counters("after core reset");
    endtask

    // traffic on every port, with the bench's own AXI reads running alongside
    task busy(int count, logic [11:0] axi_address = REG_EPOCH);
      for (int i = 0; i < count; i++) begin
        if (read_queue.size() == 0 && !read_active)
          void'(axi_read_start(chance(50) ? axi_address : REG_CTRL, random_below(2), random_below(2)));
        if (write_queue.size() == 0 && !write_active && chance(20))
          void'(axi_write_start(12'h7F0, 32'(random48()), 4'hF, random_below(2), random_below(2), random_below(2)));
        if (i % 37 == 5)
          snoop(region('h3000 + random_below(64)));
        tick();
      end
    endtask

    function void teach_set(logic [35:0] base, int count);
      for (int k = 0; k < count; k++)
        teach(address_in(base, 12'(64 * k + 8)), address_in(base, 12'(12'h800 + 4 * k)), slot_type(k));
    endfunction

    task test_reset_core();
      logic [31:0] data;
      logic [35:0] taught;
      int          start_errors;
      int unsigned stalls;
      int          first[4];

      power_up();
      set_ctrl(1'b1, 1'b1);
      set_epoch(4'h3);
      wait_cycles(300);
      taught = region('h400);
      teach_set(taught, 8);
      check_counters("taught");

      random_program(5, 12, 'h202, 4);
      start_errors = errors;
      for (int round = 0; round < 3; round++) begin
        int length;
        length = round == 0 ? 7 : round == 1 ? 1 : 12;
        traffic_on(0, 5);
        busy(150 + 37 * round);

        // reset in mid-traffic
        core_reset_hold = 1'b1;
        for (int i = 0; i < 4; i++)
          snoop(region('h3100 + i));
        busy(length);
        axi_read(REG_CTRL, data);
        expect_value("CTRL over a core reset", data, 3);
        axi_read(REG_EPOCH, data);
        expect_value("EPOCH over a core reset", data, 3);

        // mispredicted records in the first cycles after the reset
        trace_retire_on = 1'b0;
        retire_offered = 1'b0;
        for (int k = 0; k < 4; k++)
          retire_record(branch(address_in(region('h500 + 4 * round), 12'(64 * k + 12)),
                               address_in(region('h500 + 4 * round), 12'(12'h400 + 8 * k)), slot_type(k), 1'b1));
        first = first_accesses;
        core_reset_hold = 1'b0;
        busy(300);
        expect_first_accesses(first, 4'b0111, $sformatf("core reset %0d", round));
        if (!fetch_ready_up)
          fail("fetch_ready low after the init sweep");
        trace_retire_on = 1'b1;
        busy(100);
        settle(300);

        // nothing taught before the reset survives, and the early records were all applied
        for (int k = 0; k < 8; k++)
          void'(probe_expect(block_of(address_in(taught, 12'(64 * k + 8))), 1'b0));
        for (int k = 0; k < 4; k++)
          void'(probe_expect(block_of(address_in(region('h500 + 4 * round), 12'(64 * k + 12))), 1'b1,
                             address_in(region('h500 + 4 * round), 12'(64 * k + 12)),
                             slot_type(k), address_in(region('h500 + 4 * round), 12'(12'h400 + 8 * k))));
        wait_idle();
        wait_cycles(8);
        axi_read(REG_STATUS, data);
        expect_value("STATUS after a core reset alone", data, 0);
        check_counters($sformatf("core reset %0d", round));
      end

      // stale contents after power-up or a reset would show here
      for (int set = 0; set < 512; set++) begin
        lookup({CODE_TOP, 8'h0, 16'hFFFF, 9'(set), 5'd0});
        lookup({CODE_TOP, 8'h0, 16'h0000, 9'(set), 5'd0});
      end
      wait_idle();

      // records offered during the init sweep wait, and the queue fills
      set_ctrl(1'b1, 1'b0);
      core_reset_hold = 1'b1;
      wait_cycles(2);
      core_reset_hold = 1'b0;
      for (int i = 0; i < 80; i++)
        run_branch(address_in(region('h600 + i % 7), 12'(32 * i)), address_in(region('h600 + i % 7), 12'h800), TYPE_COND);
      for (int i = 0; i < 6; i++)
        snoop(region('h3200 + i));
      wait_fetch_ready();
      check_counters("records during the init sweep");
      read_counter(CNT_RETIRE_STALLS, stalls);
      $display("retire stall cycles during the init sweep: %0d", stalls);
      if (errors == start_errors) begin
        case_passed("L3");
        case_passed("L5");
        case_passed("L6");
      end
    endtask

    task test_reset_axi();
      logic [31:0] data;
      logic [35:0] taught;
      logic [35:0] kept;
      logic [35:0] old[4];
      int          start_errors;
      int unsigned replays;
      int          id;
      int          first[4];

      power_up();
      set_ctrl(1'b1, 1'b1);
      set_epoch(4'h5);
      wait_cycles(300);
      taught = region('h700);
      teach_set(taught, 8);
      check_counters("taught");
      start_errors = errors;

      for (int round = 0; round < 3; round++) begin
        random_program(4, 10, 'h201 + 16 * round, 4);
        traffic_on(10, 0);
        busy(120 + 23 * round, REG_EPOCH);

        // probes of the taught branches keep running through the reset
        id = axi_write_start(12'h7F4, 32'h1234, 4'hF);
        axi_reset_hold = 1'b1;
        for (int i = 0; i < 6 + 3 * round; i++) begin
          for (int k = 0; k < 8; k++)
            if (i % 8 == k)
              lookup(block_of(address_in(taught, 12'(64 * k + 8))));
          busy(1, REG_CTRL);
        end
        void'(axi_write_start(REG_CTRL, 32'h3));
        first = first_accesses;
        axi_reset_hold = 1'b0;
        busy(40);
        expect_first_accesses(first, 4'b1000, $sformatf("AXI reset %0d", round));
        set_ctrl(1'b1, 1'b1);
        settle(300);
        axi_read(REG_EPOCH, data);
        expect_value("EPOCH after AXI reset", data, 0);
        for (int k = 0; k < 8; k++)
          void'(probe_expect(block_of(address_in(taught, 12'(64 * k + 8))), 1'b1,
                             address_in(taught, 12'(64 * k + 8)), slot_type(k),
                             address_in(taught, 12'(12'h800 + 4 * k))));
        check_counters($sformatf("AXI reset %0d", round));
        set_epoch(4'(round + 1));
        wait_cycles(300);
      end

      // an AXI reset with EPOCH at zero changes no epoch, so footprints stay
      stop_traffic();
      set_epoch(4'h0);
      wait_cycles(300);
      kept = region('h720);
      build_footprint(kept, 3);
      check_counters("kept footprint");
      axi_reset_hold = 1'b1;
      wait_cycles(6);
      axi_reset_hold = 1'b0;
      wait_cycles(4);
      set_ctrl(1'b1, 1'b1);
      read_counter(CNT_FP_REPLAYS, replays);
      enter_and_wait(kept);
      probe_slots(kept, 3, 1'b1);
      wait_idle();
      counter_delta(CNT_FP_REPLAYS, replays, 1, "AXI reset with EPOCH zero");
      check_counters("after kept footprint");

      // footprints of epoch 0, then EPOCH written and an AXI reset during its sweep
      begin
        int cases_errors;
        cases_errors = errors;
        old[0] = region(5);
        old[1] = region(250);
        old[2] = region(256 + 5);
        old[3] = region(256 + 244);
        for (int i = 0; i < 4; i++)
          build_footprint(old[i], 2);
        check_counters("old footprints");
        axi_write(REG_EPOCH, 32'h1);
        wait_cycles(20 + 2 * seed);
        axi_reset_hold = 1'b1;
        wait_cycles(5);
        axi_reset_hold = 1'b0;
        wait_cycles(4);
        set_ctrl(1'b1, 1'b1);
        wait_cycles(300);
        for (int i = 0; i < 4; i++)
          forbid_region(old[i]);
        read_counter(CNT_FP_REPLAYS, replays);
        for (int i = 0; i < 4; i++) begin
          enter_and_wait(old[i]);
          void'(probe_expect(block_of(slot_pc(old[i], 0)), 1'b0));
          void'(probe_expect(block_of(slot_pc(old[i], 1)), 1'b0));
          wait_idle();
        end
        counter_delta(CNT_FP_REPLAYS, replays, 0, "footprints of the epoch before the write");
        check_counters("L4");
        if (errors == cases_errors)
          case_passed("L4");
      end
      if (errors == start_errors) begin
        case_passed("L3");
        case_passed("L6");
      end
    endtask

    // both reset inputs lowered now start a joint reset whose first edge is an AXI edge when axi_phase is high now
    task wait_phase(bit phase);
      while (axi_phase !== phase)
        busy(1);
    endtask

    // first AXI edge and first transfers after the release of a joint reset at edge R, for transfers offered
    // while the reset lasts or in the cycle after R
    function void check_release(string what, bit [3:0] ports);
      if (joint_release == 0) begin
        fail($sformatf("%s: no joint reset seen", what));
        return;
      end
      expect_value($sformatf("%s: first AXI edge after R", what), release_axi_edge - joint_release, 2);
      if (ports[1])
        expect_value($sformatf("%s: first retire record after R", what), release_retire_edge - joint_release, 4);
      if (ports[2])
        expect_value($sformatf("%s: first snoop after R", what), release_snoop_edge - joint_release, 4);
      if (ports[3])
        expect_value($sformatf("%s: first AXI transfer after R", what), release_transfer_edge - joint_release, 6);
    endfunction

    // both resets low from time zero, then every port offered a transfer in the first cycle after the release
    task reset_from_time_zero();
      logic [31:0] data;
      logic [35:0] area;
      int          write_id;
      int          read_id;
      int          case_errors;

      case_errors = errors;
      area = region('h8F0);
      while (cycle < 8) begin
        tick();
        if (cycle >= 2 && axi_phase !== 1'b0)
          fail($sformatf("axi_phase %b in a joint reset from time zero", axi_phase));
      end
      core_reset_hold = 1'b0;
      axi_reset_hold = 1'b0;
      tick();

      // the release edge R ends this cycle
      retire_record(branch(address_in(area, 12'h104), address_in(area, 12'h180), TYPE_COND, 1'b1));
      snoop(region('h3400));
      lookup(address_in(area, 12'h100));
      write_id = axi_write_start(REG_CTRL, 32'h3);
      read_id = axi_read_start(REG_CTRL);
      axi_offer_cycle = cycle + 1;
      axi_wait(write_id);
      axi_wait(read_id);
      expect_value("CTRL read with the first write after a joint reset from time zero", axi_data[read_id], 0);
      check_release("joint reset from time zero", 4'b1110);
      axi_read(REG_EPOCH, data);
      expect_value("EPOCH after a joint reset from time zero", data, 0);
      axi_read(REG_CTRL, data);
      expect_value("CTRL after the first write", data, 3);
      axi_read(REG_STATUS, data);
      expect_value("STATUS during the init sweep after a joint reset from time zero", data, 1);
      wait_fetch_ready();
      settle(100);
      void'(probe_expect(address_in(area, 12'h100), 1'b1, address_in(area, 12'h104), TYPE_COND,
                         address_in(area, 12'h180)));
      set_ctrl(1'b0, 1'b0);
      check_counters("joint reset from time zero");
      if (errors == case_errors)
        case_passed("R1");
    endtask

    task test_reset_joint();
      logic [31:0] data;
      logic [35:0] taught;
      int          start_errors;
      int          first[4];

      start_errors = errors;
      reset_from_time_zero();
      for (int round = 0; round < 4; round++) begin
        set_ctrl(1'b1, 1'b1);
        set_epoch(4'(round + 2));
        wait_cycles(300);
        taught = region('h800 + 4 * round);
        teach_set(taught, 4);
        settle(100);
        random_program(4, 10, 'h202 + 32 * round, 4);
        traffic_on(5, 5);
        busy(100 + 11 * round);

        // the order of assertion and release differs by round
        // Rounds 0 and 3 start the joint reset in opposite phases of the AXI clock, so that the AXI edge due at
        // its first edge is taken in one of them.
        case (round)
          0: begin
            wait_phase(1'b1);
            core_reset_hold = 1'b1;
            axi_reset_hold = 1'b1;
            busy(9);
          end
          1: begin
            core_reset_hold = 1'b1;
            busy(3);
            wait_phase(1'b0);
            axi_reset_hold = 1'b1;
            busy(6);
          end
          2: begin
            axi_reset_hold = 1'b1;
            busy(4);
            core_reset_hold = 1'b1;
            busy(5);
          end
          default: begin
            wait_phase(1'b0);
            core_reset_hold = 1'b1;
            axi_reset_hold = 1'b1;
            busy(4);
          end
        endcase

        trace_retire_on = 1'b0;
        retire_offered = 1'b0;
        retire_record(branch(address_in(taught, 12'h7C4), address_in(taught, 12'h7F0), TYPE_CALL, 1'b1));
        snoop(region('h3300 + round));
        void'(axi_read_start(REG_CTRL));
        first = first_accesses;
        case (round)
          1: begin
            axi_reset_hold = 1'b0;
            busy(2);
            core_reset_hold = 1'b0;
          end
          2: begin
            core_reset_hold = 1'b0;
            busy(3);
            axi_reset_hold = 1'b0;
          end
          default: begin
            core_reset_hold = 1'b0;
            axi_reset_hold = 1'b0;
          end
        endcase
        busy(2);
        trace_retire_on = 1'b1;
        busy(400);
        expect_first_accesses(first, 4'b1111, $sformatf("joint reset %0d", round));
        check_release($sformatf("joint reset %0d", round), 4'b1110);
        settle(200);
        axi_read(REG_CTRL, data);
        expect_value("CTRL after a joint reset", data, 0);
        axi_read(REG_EPOCH, data);
        expect_value("EPOCH after a joint reset", data, 0);
        void'(probe_expect(block_of(address_in(taught, 12'h008)), 1'b0));
        void'(probe_expect(address_in(taught, 12'h7C0), 1'b1, address_in(taught, 12'h7C4), TYPE_CALL,
                           address_in(taught, 12'h7F0)));
        check_counters($sformatf("joint reset %0d", round));
      end
      if (errors == start_errors) begin
        case_passed("S1");
        case_passed("L3");
        case_passed("L6");
      end
    endtask

    // drains of bank 0 wait while every lookup uses bank 0
    function void hold_bank0(logic [47:0] address);
      fetch_loop.delete();
      fetch_loop.push_back({address[47:6], 6'd0});
      fetch_loop_at = 0;
      fetch_loop_on = 1'b1;
    endfunction

    task wait_snoop_count(int unsigned wanted);
      int unsigned value;
      int unsigned start;
      start = cycle;
      value = 0;
      while (value < wanted) begin
        read_counter(CNT_SNOOP_INVALS, value);
        if (cycle - start > 2000) begin
          fail("snoop clear never granted");
          return;
        end
      end
    endtask

    task test_snoop();
      logic [35:0] area;
      int          start_errors;
      int unsigned writes;
      int unsigned replays;
      int unsigned clears;
      int unsigned stalls;

      power_up();
      set_ctrl(1'b1, 1'b1);
      start_errors = errors;

      // a snoop at each stage of a close: open, waiting for the port, written
      for (int delay = 0; delay <= 24; delay += 2) begin
        area = region('h900 + delay);
        read_counter(CNT_FP_WRITES, writes);
        for (int k = 0; k < 3; k++)
          run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
        retire_record(branch(address_in(region(FLUSH_REGION), 12'h7E0), far_target(address_in(region(FLUSH_REGION), 12'h7E0)),
                             TYPE_JUMP), 8);
        snoop(area, 3 + delay);
        settle(200);
        forbid_region(area);
        read_counter(CNT_FP_REPLAYS, replays);
        enter_and_wait(area);
        for (int k = 0; k < 3; k++)
          void'(probe_expect(block_of(slot_pc(area, k)), 1'b0));
        wait_idle();
        counter_delta(CNT_FP_REPLAYS, replays, 0, $sformatf("snoop %0d cycles after the close", delay));
      end
      check_counters("snoops during closes");

      // a record and a snoop of its region at one edge: the record is older, and only its resolve update acts
      area = region('h920);
      read_counter(CNT_FP_WRITES, writes);
      run_branch(slot_pc(area, 0), slot_target(area, 0), slot_type(0));
      retire_record(branch(slot_pc(area, 1), slot_target(area, 1), slot_type(1), 1'b1));
      snoop(area, 1);
      close_footprint();
      settle(200);
      forbid_region(area);
      counter_delta(CNT_FP_WRITES, writes, 0, "record and snoop at one edge");
      void'(probe_expect(block_of(slot_pc(area, 1)), 1'b1, slot_pc(area, 1), slot_type(1), slot_target(area, 1)));
      enter_and_wait(area);
      void'(probe_expect(block_of(slot_pc(area, 0)), 1'b0));
      check_counters("record and snoop at one edge");

      // a snoop at each stage of a replay, with the drains held back
      for (int delay = 0; delay <= 10; delay++) begin
        area = region('h940 + delay);
        build_footprint(area, 4);
        check_counters("footprint before replay");
        read_counter(CNT_SNOOP_INVALS, clears);
        hold_bank0(slot_pc(area, 1));
        snoop(area, delay);
        wait_snoop_count(clears + 1);
        wait_cycles(8);
        forbid_region(area);
        wait_cycles(40);
        stop_traffic();
        settle(100);
        enter_and_wait(region('h3400));
        for (int k = 0; k < 4; k++)
          void'(probe_expect(block_of(slot_pc(area, k)), 1'b0));
        wait_idle();
        check_counters($sformatf("snoop %0d cycles after region entry", delay));
      end

      // a snoop of another region leaves the open footprint alone
      area = region('h950);
      for (int k = 0; k < 3; k++)
        run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
      snoop(region('h951), 4);
      retire_record(branch(address_in(region(FLUSH_REGION), 12'h7E0), far_target(address_in(region(FLUSH_REGION), 12'h7E0)),
                           TYPE_JUMP), 12);
      check_counters("snoop of another region");
      enter_and_wait(area);
      probe_slots(area, 3, 1'b1);
      wait_idle();

      // snoops of other regions in every table entry, held there by an epoch sweep, while a footprint is open
      set_epoch(4'h6);
      area = region('h954);
      for (int k = 0; k < 3; k++)
        run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
      wait_idle();
      read_counter(CNT_FP_WRITES, writes);
      for (int i = 0; i < 4; i++)
        snoop(region('h955 + i));
      wait_idle();
      wait_cycles(300);
      close_footprint();
      settle(100);
      counter_delta(CNT_FP_WRITES, writes, 1, "close after snoops of other regions");
      enter_and_wait(area);
      probe_slots(area, 3, 1'b1);
      wait_idle();

      // entries drained before the snoop stay in the BTB
      area = region('h960);
      build_footprint(area, 3);
      check_counters("footprint before drain");
      enter_and_wait(area);
      check_counters("drained");
      snoop(area);
      settle(100);
      probe_slots(area, 3, 1'b1);
      wait_idle();
      check_counters("BTB entries after snoop");
      if (errors == start_errors)
        case_passed("L1");

      // snoops in each table entry whose clears wait behind an epoch sweep, with older records of their region still queued
      start_errors = errors;
      for (int entry = 0; entry < 4; entry++) begin
        area = region('h990 + entry);
        set_epoch(4'(8 + entry));
        for (int i = 0; i < 6; i++)
          run_branch(address_in(region('h9A0 + 8 * entry + i), 12'h100),
                     address_in(region('h9A0 + 8 * entry + i), 12'h180), TYPE_JUMP);
        for (int k = 0; k < 3; k++)
          run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
        close_footprint();
        for (int j = 0; j < entry; j++)
          snoop(region('h9F0 + j), j == 0 ? 12 : 0);
        snoop(area, entry == 0 ? 12 : 0);
        settle(400);
        forbid_region(area);
        read_counter(CNT_FP_REPLAYS, replays);
        enter_and_wait(area);
        for (int k = 0; k < 3; k++)
          void'(probe_expect(block_of(slot_pc(area, k)), 1'b0));
        wait_idle();
        counter_delta(CNT_FP_REPLAYS, replays, 0, $sformatf("snoop in table entry %0d behind a sweep", entry));
      end
      check_counters("snoops behind a sweep");
      if (errors != start_errors)
        fail("snoops behind a sweep");

      // the snoop table fills while an epoch sweep owns the store port
      set_epoch(4'h7);
      stalls = snoop_stalls;
      for (int i = 0; i < 8; i++)
        snoop(region('h980 + i));
      wait_idle();
      if (snoop_stalls == stalls)
        fail("snoop_ready never fell with eight snoops offered during an epoch sweep");
      check_counters("snoop table full", 300);

      // two snoops queued during the init sweep, with records of the second one's region between them
      area = region('h9C0);
      core_reset_hold = 1'b1;
      wait_cycles(4);
      for (int i = 0; i < 8; i++)
        retire_record(branch(address_in(region('h9C1), 12'(4 * i)), '0, TYPE_NONE));
      core_reset_hold = 1'b0;
      wait_idle();
      snoop(region('h9C2));
      wait_idle();
      for (int i = 0; i < 24; i++)
        retire_record(branch(address_in(region('h9C1), 12'(4 * i)), '0, TYPE_NONE));
      for (int k = 0; k < 3; k++)
        run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
      wait_idle();
      snoop(area);
      wait_idle();
      close_footprint();
      wait_fetch_ready();
      settle(200);
      forbid_region(area);
      read_counter(CNT_FP_REPLAYS, replays);
      enter_and_wait(area);
      for (int k = 0; k < 3; k++)
        void'(probe_expect(block_of(slot_pc(area, k)), 1'b0));
      wait_idle();
      counter_delta(CNT_FP_REPLAYS, replays, 0, "snoop behind an older snoop");
      check_counters("snoop behind an older snoop");
    endtask

    task wait_epoch_effect(logic [3:0] value);
      axi_write(REG_EPOCH, {28'h0, value});
      wait_cycles(8);
    endtask

    task test_epoch();
      logic [31:0] data;
      logic [35:0] area;
      logic [35:0] late;
      int          start_errors;
      int unsigned replays;
      int unsigned stalls;
      logic [3:0]  epoch;

      power_up();
      set_ctrl(1'b1, 1'b1);
      start_errors = errors;
      epoch = 0;

      // an EPOCH write at each stage of a close
      for (int delay = 0; delay <= 12; delay++) begin
        int id;
        area = region('hA00 + delay);
        for (int k = 0; k < 3; k++)
          run_branch(slot_pc(area, k), slot_target(area, k), slot_type(k));
        retire_record(branch(address_in(region(FLUSH_REGION), 12'h7E0), far_target(address_in(region(FLUSH_REGION), 12'h7E0)),
                             TYPE_JUMP), 8);
        epoch = epoch + 4'd1;
        id = axi_write_start(REG_EPOCH, {28'h0, epoch}, 4'hF, 1 + delay, 1 + delay);
        axi_wait(id);
        settle(300);
        forbid_region(area);
        read_counter(CNT_FP_REPLAYS, replays);
        enter_and_wait(area);
        for (int k = 0; k < 3; k++)
          void'(probe_expect(block_of(slot_pc(area, k)), 1'b0));
        wait_idle();
        counter_delta(CNT_FP_REPLAYS, replays, 0, $sformatf("EPOCH write %0d cycles around a close", delay));
      end
      check_counters("EPOCH writes during closes");

      // an EPOCH write at each stage of a replay, with the drains held back
      for (int delay = 0; delay <= 8; delay++) begin
        area = region('hA20 + delay);
        build_footprint(area, 4);
        check_counters("footprint before replay");
        hold_bank0(slot_pc(area, 2));
        repeat (delay)
          tick();
        epoch = epoch + 4'd1;
        wait_epoch_effect(epoch);
        forbid_region(area);
        wait_cycles(40);
        stop_traffic();
        settle(300);
        enter_and_wait(region('h3500));
        for (int k = 0; k < 4; k++)
          void'(probe_expect(block_of(slot_pc(area, k)), 1'b0));
        wait_idle();
        check_counters($sformatf("EPOCH write %0d cycles after region entry", delay));
      end
      if (errors == start_errors)
        case_passed("L2");

      // no replay while the sweep runs; closes wait for it, and the retire queue fills
      epoch = epoch + 4'd1;
      wait_epoch_effect(epoch);
      axi_read(REG_STATUS, data);
      expect_value("STATUS during the epoch sweep", data, 2);
      late = region('hA40);
      for (int i = 0; i < 90; i++) begin
        logic [35:0] hop;
        hop = i % 2 == 0 ? late : region('hA41 + i);
        run_branch(address_in(hop, 12'(16 * i + 4)), address_in(hop, 12'h800), TYPE_JUMP);
      end
      close_footprint();
      read_counter(CNT_FP_REPLAYS, replays);
      enter(late);
      wait_idle();
      wait_cycles(300);
      read_counter(CNT_RETIRE_STALLS, stalls);
      if (stalls == 0)
        fail("retire queue never filled while the epoch sweep held the store port");
      counter_delta(CNT_FP_REPLAYS, replays, 0, "region entry during the epoch sweep");
      check_counters("closes after the sweep");
      enter_and_wait(region('h3500));
      enter_and_wait(late);
      counter_delta(CNT_FP_REPLAYS, replays, 1, "region entry after the epoch sweep");

      // two closes wait for the sweep, and records of the open region that need no store operation keep flowing
      epoch = epoch + 4'd1;
      wait_epoch_effect(epoch);
      read_counter(CNT_RETIRE_STALLS, stalls);
      area = region('hAC2);
      run_branch(address_in(region('hAC0), 12'h100), address_in(region('hAC0), 12'h800), TYPE_JUMP);
      run_branch(address_in(region('hAC1), 12'h100), address_in(region('hAC1), 12'h800), TYPE_JUMP);
      for (int i = 0; i < 100; i++)
        run_branch(address_in(area, 12'(12'h100 + 4 * (i % 8))), address_in(area, 12'h800), TYPE_COND);
      retire_must_flow = 1'b1;
      wait_idle();
      retire_must_flow = 1'b0;
      axi_read(REG_STATUS, data);
      expect_value("STATUS after records passed the waiting closes", data, 2);
      counter_delta(CNT_RETIRE_STALLS, stalls, 0, "records behind closes waiting for the sweep");
      check_counters("records behind closes waiting for the sweep", 300);

      // the same value again is no change
      wait_epoch_effect(epoch);
      axi_read(REG_STATUS, data);
      expect_value("STATUS after the same epoch", data, 0);
      area = region('hA60);
      build_footprint(area, 2);
      check_counters("footprint before wrap");
      wait_epoch_effect(epoch);
      enter_and_wait(area);
      probe_slots(area, 2, 1'b1);
      wait_idle();

      // wrap of the epoch value
      wait_epoch_effect(4'hF);
      wait_cycles(300);
      area = region('hA61);
      build_footprint(area, 2);
      check_counters("footprint at epoch 15");
      wait_epoch_effect(4'h0);
      wait_cycles(300);
      forbid_region(area);
      enter_and_wait(area);
      void'(probe_expect(block_of(slot_pc(area, 0)), 1'b0));
      check_counters("after the wrap");
    endtask

    function logic [47:0] block_target(logic [47:0] block, int offset);
      return {block[47:12], 12'(12'h800 + 16 * offset)};
    endfunction

    // Four footprints of one region, each invalidated by confidence before the next is written, are replayed
    // into one bank-0 block. Every lookup stays in bank 0 meanwhile, so nothing drains.
    task fill_buffer_block(logic [47:0] block, logic [47:0] away, bit falling);
      logic [47:0] miss_pc;
      miss_pc = block + 48'h24;
      for (int part = 0; part < 4; part++) begin
        if (part != 0)
          repeat (3)
            retire_record(branch(miss_pc, far_target(miss_pc), TYPE_IND_JUMP, 1'b1, 1'b1));
        for (int k = 0; k < 8; k++) begin
          int offset;
          offset = falling ? 31 - 8 * part - k : 8 * part + k;
          run_branch(block + 48'(offset), block_target(block, offset), slot_type(offset));
        end
        close_footprint();
        wait_idle_retire_plain();
        wait_cycles(40);
        hold_bank0(away);
        wait_cycles(24);
        hold_bank0(block);
        wait_cycles(24);
      end
    endtask

    task test_contention();
      logic [35:0] area;
      logic [35:0] areas[6];
      int          start_errors;
      int unsigned value;
      int unsigned btb_hits;
      int unsigned replay_hits;

      power_up();
      set_ctrl(1'b1, 1'b1);

      // a one-block loop, all lookups in one bank, with mispredicting branches of that block
      start_errors = errors;
      area = region('hB00);
      hold_bank0(address_in(area, 12'h040));
      retire_must_flow = 1'b1;
      for (int i = 0; i < 48; i++)
        retire_record(branch(address_in(area, 12'(12'h044 + 4 * (i % 3))),
                             address_in(area, 12'(i % 2 == 0 ? 12'h200 : 12'h300)), TYPE_IND_JUMP, 1'b1));
      wait_idle_retire_plain();
      wait_cycles(40);
      retire_must_flow = 1'b0;
      stop_traffic();
      check_counters("one-block loop");
      read_counter(CNT_RESOLVE_DROPS, value);
      if (value == 0)
        fail("no resolve update dropped in the one-block loop");
      read_counter(CNT_RETIRE_STALLS, value);
      expect_value("retire stalls in the one-block loop", value, 0);
      if (errors == start_errors)
        case_passed("O4");

      // eight resolve updates into one set: the last four take every way
      start_errors = errors;
      for (int k = 0; k < 8; k++)
        teach({CODE_TOP, 8'h0, 16'(k), 2'b01, 12'h0C8}, {CODE_TOP, 8'h0, 16'(k), 2'b01, 12'h700 + 12'(16 * k)}, slot_type(k));
      settle(100);
      for (int k = 0; k < 8; k++)
        void'(probe_expect({CODE_TOP, 8'h0, 16'(k), 2'b01, 12'h0C0}, k >= 4,
                           {CODE_TOP, 8'h0, 16'(k), 2'b01, 12'h0C8}, slot_type(k),
                           {CODE_TOP, 8'h0, 16'(k), 2'b01, 12'h700 + 12'(16 * k)}));
      wait_idle();
      wait_cycles(8);
      check_counters("round-robin victims");

      // footprints replayed in a burst while drains are pending
      for (int i = 0; i < 6; i++) begin
        areas[i] = region('hB10 + i);
        for (int k = 0; k < 8; k++)
          run_branch(address_in(areas[i], 12'(12'h010 + 32 * k + 128 * i + 4 * (k % 3))),
                     address_in(areas[i], 12'(12'hC00 + 16 * k)), slot_type(k));
      end
      close_footprint();
      check_counters("burst footprints");
      for (int i = 0; i < 6; i++) begin
        for (int j = 0; j < 18; j++)
          lookup(address_in(areas[i], 12'(32 * j)));
      end
      wait_idle();
      settle(200);
      for (int i = 4; i < 6; i++)
        for (int k = 0; k < 8; k++) begin
          logic [47:0] pc;
          pc = address_in(areas[i], 12'(12'h010 + 32 * k + 128 * i + 4 * (k % 3)));
          void'(probe_expect({pc[47:5], 5'd0}, 1'b1, pc, slot_type(k), address_in(areas[i], 12'(12'hC00 + 16 * k)), 1'b1));
        end
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < 8; k++)
          lookup(address_in(areas[i], 12'(12'h010 + 32 * k + 128 * i)));
      wait_idle();
      check_counters("burst replays");
      if (errors == start_errors)
        case_passed("O6");

      // every buffer entry searched while all lookups hold bank 0, so nothing drains
      start_errors = errors;
      for (int i = 0; i < REPLAY_ENTRIES / 8; i++) begin
        areas[i] = region('hB60 + i);
        for (int k = 0; k < 8; k++)
          run_branch(block_of(slot_pc(areas[i], k)) + 48'd31, slot_target(areas[i], k), slot_type(k));
      end
      close_footprint();
      check_counters("buffer footprints");
      read_counter(CNT_BTB_HITS, btb_hits);
      read_counter(CNT_REPLAY_HITS, replay_hits);
      for (int i = 0; i < REPLAY_ENTRIES / 8; i++) begin
        hold_bank0(address_in(areas[i], 12'h000));
        wait_cycles(20);
      end
      for (int i = 0; i < REPLAY_ENTRIES / 8; i++)
        for (int k = 0; k < 8; k++) begin
          logic [47:0] pc;
          pc = block_of(slot_pc(areas[i], k)) + 48'd31;
          void'(probe_expect(pc, 1'b1, pc, slot_type(k), slot_target(areas[i], k), 1'b1));
          void'(probe_expect(block_of(pc), 1'b1, pc, slot_type(k), slot_target(areas[i], k), 1'b1));
        end
      wait_probes();
      stop_traffic();
      settle(100);
      counter_delta(CNT_REPLAY_HITS, replay_hits, 2 * REPLAY_ENTRIES, "buffer held");
      counter_delta(CNT_BTB_HITS, btb_hits, 0, "buffer held");

      // several branches in one block, from the buffer and then from the ways of one set
      area = region('hB64);
      for (int k = 0; k < 4; k++)
        run_branch(address_in(area, 12'(12'h300 + (k == 0 ? 2 : k == 1 ? 9 : k == 2 ? 17 : 29))),
                   address_in(area, 12'(12'h800 + 64 * k)), slot_type(k));
      close_footprint();
      check_counters("one-block footprint");
      hold_bank0(address_in(area, 12'h000));
      wait_cycles(20);
      for (int pass = 0; pass < 2; pass++) begin
        for (int request = 0; request < 32; request += 3) begin
          int k;
          k = request <= 2 ? 0 : request <= 9 ? 1 : request <= 17 ? 2 : request <= 29 ? 3 : 4;
          if (k == 4)
            void'(probe_expect(address_in(area, 12'(12'h300 + request)), 1'b0));
          else
            void'(probe_expect(address_in(area, 12'(12'h300 + request)), 1'b1,
                               address_in(area, 12'(12'h300 + (k == 0 ? 2 : k == 1 ? 9 : k == 2 ? 17 : 29))),
                               slot_type(k), address_in(area, 12'(12'h800 + 64 * k)), 1'b1));
        end
        wait_probes();
        stop_traffic();
        check_counters("one-block footprint drained");
      end
      if (errors == start_errors)
        $display("buffer search checks passed");

      // a buffer full of one block, filled in rising and then in falling offset order
      start_errors = errors;
      for (int fill = 0; fill < 2; fill++) begin
        logic [47:0] block;
        block = address_in(region('hB70 + 4 * fill), 12'h340);
        fill_buffer_block(block, address_in(region('hB78), 12'h000), fill == 1);
        for (int offset = 0; offset < 32; offset++)
          void'(probe_expect(block + 48'(offset), 1'b1, block + 48'(offset), slot_type(offset),
                             block_target(block, offset), 1'b1));
        wait_probes();
        stop_traffic();
        check_counters("buffer of one block", 300);
      end
      if (errors == start_errors)
        $display("buffer of one block passed");

      // store port shared by closes, decrements, replays and snoop clears
      random_program(6, 16);
      traffic_on(0, 10);
      for (int i = 0; i < 1500; i++) begin
        if (i % 97 == 13)
          snoop(region_of(trace[random_below(trace.size())].pc));
        tick();
      end
      stop_traffic();
      check_counters("store port contention", 300);
      probe_program();
      read_counter(CNT_FP_REPLAYS, value);
      if (value == 0)
        fail("no replay under store port contention");
      check_counters("after contention");

      // close filter and recent-replay list with more regions than entries
      begin
        for (int i = 0; i < 6; i++)
          areas[i] = region('hB40 + 7 * i);
        trace.delete();
        for (int i = 0; i < 6; i++)
          void'(visit(areas[i], 12'h100, 2, address_in(areas[(i + 1) % 6], 12'h100), TYPE_JUMP));
        traffic_on(0, 0);
        wait_cycles(1500);
        stop_traffic();
        check_counters("filter and list", 300);
      end
    endtask

    task wait_idle_retire_plain();
      int unsigned start;
      start = cycle;
      while (retire_queue.size() != 0) begin
        tick();
        if (cycle - start > 500) begin
          fail("retire port did not drain");
          return;
        end
      end
    endtask

    task test_review();
      logic [35:0] area;
      logic [35:0] other;
      logic [47:0] pc;
      int          start_errors;
      int unsigned writes;
      int unsigned replays;
      int unsigned drains;
      int unsigned invals;
      int unsigned btb_hits;
      int unsigned replay_hits;

      power_up();
      set_ctrl(1'b1, 1'b1);

      // O1: a stale footprint target against a newer live entry
      start_errors = errors;
      area = region('hC00);
      pc = address_in(area, 12'h204);
      run_branch(pc, address_in(area, 12'h400), TYPE_IND_JUMP);
      close_footprint();
      teach(pc, address_in(area, 12'h500), TYPE_IND_JUMP);
      close_footprint();
      check_counters("O1 setup");
      read_counter(CNT_DRAINS, drains);
      enter_and_wait(area);
      void'(probe_expect({pc[47:5], 5'd0}, 1'b1, pc, TYPE_IND_JUMP, address_in(area, 12'h500)));
      check_counters("O1 drained");
      counter_delta(CNT_DRAINS, drains, 1, "O1");
      void'(probe_expect({pc[47:5], 5'd0}, 1'b1, pc, TYPE_IND_JUMP, address_in(area, 12'h500)));
      wait_idle();
      wait_cycles(8);
      if (errors == start_errors)
        case_passed("O1");

      // O3: a region visited in two fragments, and a visit with only dropped branches
      start_errors = errors;
      area = region('hC10);
      other = region('hC11);
      read_counter(CNT_FP_WRITES, writes);
      run_branch(address_in(area, 12'h100), address_in(area, 12'h120), TYPE_COND);
      run_branch(address_in(area, 12'h130), address_in(other, 12'h040), TYPE_CALL);
      run_branch(address_in(other, 12'h050), address_in(area, 12'h134), TYPE_RETURN);
      run_branch(address_in(area, 12'h144), address_in(area, 12'h160), TYPE_JUMP);
      run_branch(address_in(area, 12'h174), address_in(area, 12'h200), TYPE_COND);
      close_footprint();
      settle(200);
      counter_delta(CNT_FP_WRITES, writes, 3, "O3 fragments");
      enter_and_wait(area);
      void'(probe_expect(address_in(area, 12'h100), 1'b1, address_in(area, 12'h100), TYPE_COND, address_in(area, 12'h120), 1'b1));
      void'(probe_expect(address_in(area, 12'h120), 1'b1, address_in(area, 12'h130), TYPE_CALL, address_in(other, 12'h040), 1'b1));
      void'(probe_expect(address_in(area, 12'h140), 1'b1, address_in(area, 12'h144), TYPE_JUMP, address_in(area, 12'h160), 1'b1));
      void'(probe_expect(address_in(area, 12'h160), 1'b1, address_in(area, 12'h174), TYPE_COND, address_in(area, 12'h200), 1'b1));
      wait_idle();
      area = region('hC12);
      read_counter(CNT_FP_WRITES, writes);
      run_branch(address_in(area, 12'h100), address_in(area, 12'h100) + 48'h10_0000, TYPE_JUMP);
      run_branch(address_in(area, 12'h104), far_target(address_in(area, 12'h104)), TYPE_CALL);
      close_footprint();
      check_counters("O3 dropped visit");
      counter_delta(CNT_FP_WRITES, writes, 0, "O3 dropped visit");
      read_counter(CNT_FP_REPLAYS, replays);
      enter_and_wait(area);
      counter_delta(CNT_FP_REPLAYS, replays, 0, "O3 dropped visit entry");
      if (errors == start_errors)
        case_passed("O3");

      // O5: re-entry of a region on the recent-replay list reads nothing
      start_errors = errors;
      area = region('hC20);
      build_footprint(area, 2);
      check_counters("O5 setup");
      read_counter(CNT_FP_REPLAYS, replays);
      enter_and_wait(area);
      enter_and_wait(region('hC21));
      enter_and_wait(area);
      counter_delta(CNT_FP_REPLAYS, replays, 1, "O5 re-entry on the list");
      for (int i = 2; i < 6; i++)
        enter_and_wait(region('hC20 + i));
      enter_and_wait(area);
      counter_delta(CNT_FP_REPLAYS, replays, 2, "O5 re-entry after leaving the list");
      check_counters("O5");
      if (errors == start_errors)
        case_passed("O5");

      // S2 and S3: origin bit, confidence and a close after invalidation
      start_errors = errors;
      area = region('hC30);
      pc = address_in(area, 12'h244);
      run_branch(pc, address_in(area, 12'h2C0), TYPE_COND);
      close_footprint();
      check_counters("S2 setup");
      enter_and_wait(area);
      check_counters("S2 drained");
      read_counter(CNT_BTB_HITS, btb_hits);
      read_counter(CNT_REPLAY_HITS, replay_hits);
      void'(probe_expect({pc[47:5], 5'd0}, 1'b1, pc, TYPE_COND, address_in(area, 12'h2C0), 1'b1));
      wait_idle();
      wait_cycles(8);
      counter_delta(CNT_BTB_HITS, btb_hits, 1, "S2 drained hit");
      counter_delta(CNT_REPLAY_HITS, replay_hits, 0, "S2 drained hit");
      read_counter(CNT_CONF_INVALS, invals);
      read_counter(CNT_FP_WRITES, writes);
      retire_record(branch(pc, address_in(area, 12'h300), TYPE_COND, 1'b1, 1'b1), 6);
      settle(100);
      void'(probe_expect({pc[47:5], 5'd0}, 1'b1, pc, TYPE_COND, address_in(area, 12'h300), 1'b0));
      retire_record(branch(pc, address_in(area, 12'h300), TYPE_COND, 1'b1, 1'b1), 6);
      settle(100);
      counter_delta(CNT_CONF_INVALS, invals, 0, "S2 confidence 1");
      retire_record(branch(pc, address_in(area, 12'h300), TYPE_COND, 1'b1, 1'b1), 6);
      settle(100);
      counter_delta(CNT_CONF_INVALS, invals, 1, "S2 confidence 0");
      counter_delta(CNT_FP_WRITES, writes, 0, "S2 before the close");
      if (errors == start_errors)
        case_passed("S2");
      start_errors = errors;
      close_footprint();
      settle(100);
      counter_delta(CNT_FP_WRITES, writes, 1, "S3 close after invalidation");
      read_counter(CNT_FP_REPLAYS, replays);
      enter_and_wait(region('hC31));
      enter_and_wait(area);
      counter_delta(CNT_FP_REPLAYS, replays, 1, "S3 replay after the new close");
      check_counters("S3");
      if (errors == start_errors)
        case_passed("S3");

      // S4: a drain overtaken by a resolve update of the same branch
      start_errors = errors;
      area = region('hC40);
      pc = address_in(area, 12'h104);
      run_branch(pc, address_in(area, 12'h180), TYPE_JUMP);
      close_footprint();
      check_counters("S4 setup");
      hold_bank0(pc);
      wait_cycles(30);
      fetch_loop_on = 1'b0;
      lookup(address_in(area, 12'h120));
      hold_bank0(pc);
      teach(pc, address_in(area, 12'h1C0), TYPE_JUMP);
      wait_cycles(60);
      stop_traffic();
      settle(100);
      void'(probe_expect({pc[47:5], 5'd0}, 1'b1, pc, TYPE_JUMP, address_in(area, 12'h1C0), 1'b0));
      check_counters("S4");
      if (errors == start_errors)
        case_passed("S4");

      // closes that the close filter must not skip: overlapping offsets across regions, offset 0
      start_errors = errors;
      begin
        logic [35:0] areas[4];
        logic [11:0] visits[$];
        int          owner[$];
        for (int i = 0; i < 4; i++)
          areas[i] = region('hC50 + 3 * i);
        owner = '{0, 0, 1, 1, 0, 0, 2, 1, 1, 0, 0, 3, 3, 0, 2};
        visits = '{12'h000, 12'h124, 12'h124, 12'h248, 12'h248, 12'h36C, 12'h000, 12'h000, 12'h36C,
                   12'h000, 12'h124, 12'h480, 12'h000, 12'h5A0, 12'h124};
        foreach (visits[i])
          run_branch(address_in(areas[owner[i]], visits[i]), address_in(areas[owner[i]], visits[i] + 12'h40), TYPE_JUMP);
        close_footprint();
        check_counters("filter sequences");
        for (int i = 0; i < 4; i++) begin
          enter(areas[i]);
          settle(60);
          foreach (visits[v])
            if (owner[v] == i)
              void'(probe_expect(address_in(areas[i], visits[v]), 1'b1, address_in(areas[i], visits[v]), TYPE_JUMP,
                                 address_in(areas[i], visits[v] + 12'h40), 1'b1));
          wait_idle();
        end
        check_counters("filter sequences replayed");
      end
      if (errors == start_errors)
        $display("close filter sequences passed");

      // a close whose offset another region has just stored, once for each of four filter entries in turn
      start_errors = errors;
      begin
        logic [35:0] areas[4];
        logic [11:0] visits[$];
        int          owner[$];
        for (int i = 0; i < 4; i++)
          areas[i] = region('hC70 + 5 * i);
        owner = '{0, 1, 2, 3, 0, 1, 2, 3, 0};
        visits = '{12'h104, 12'h208, 12'h30C, 12'h410, 12'h520, 12'h520, 12'h520, 12'h520, 12'h410};
        read_counter(CNT_FP_WRITES, writes);

        // spaced so that each close has read the store before the next one is built
        foreach (visits[i])
          retire_record(branch(address_in(areas[owner[i]], visits[i]), address_in(areas[owner[i]], visits[i] + 12'h40),
                               TYPE_JUMP), 16);
        retire_record(branch(address_in(region(FLUSH_REGION), 12'h7E0), far_target(address_in(region(FLUSH_REGION), 12'h7E0)),
                             TYPE_JUMP), 16);
        settle(200);
        counter_delta(CNT_FP_WRITES, writes, visits.size(), "closes after another region's close");
        for (int i = 0; i < 4; i++) begin
          enter(areas[i]);
          settle(60);
          foreach (visits[v])
            if (owner[v] == i)
              void'(probe_expect(address_in(areas[i], visits[v]), 1'b1, address_in(areas[i], visits[v]), TYPE_JUMP,
                                 address_in(areas[i], visits[v] + 12'h40), 1'b1));
          wait_idle();
        end
        check_counters("closes after another region's close");
      end
      if (errors == start_errors)
        $display("close filter refresh passed");

      // replayed entries stay searchable while they drain, probed alternately in the two banks
      for (int phase = 0; phase < 4; phase++) begin
        area = region('hC60 + phase);
        run_branch(address_in(area, 12'h248), address_in(area, 12'h288), TYPE_JUMP);
        run_branch(address_in(area, 12'h36C), address_in(area, 12'h3AC), TYPE_JUMP);
        close_footprint();
        check_counters("drain visibility");
        enter(area);
        wait_cycles(10);
        for (int i = 0; i < 40; i++) begin
          logic [47:0] pc;
          pc = address_in(area, (i + phase) % 2 == 0 ? 12'h248 : 12'h36C);
          void'(probe_expect(pc, 1'b1, pc, TYPE_JUMP, pc + 48'h40, 1'b1));
        end
      end
      check_counters("drain visibility");
    endtask

    task test_workload();
      logic [35:0] areas[4];
      logic [35:0] caller;
      logic [35:0] leaf;
      logic [35:0] latency_area;
      int unsigned replays_before;
      int unsigned replays_after;
      int unsigned loop_cycles;
      int unsigned loop_records;
      int          ids[16];
      int          first_hit;
      int          lookup_rate;
      int          retire_rate;
      int          replay_latency;

      power_up();
      set_ctrl(1'b1, 1'b1);

      // a program over four regions
      trace.delete();
      for (int i = 0; i < 4; i++)
        areas[i] = region('hD00 + 3 * i);
      for (int lap = 0; lap < 3; lap++)
        for (int i = 0; i < 4; i++)
          void'(visit(areas[i], 12'(12'h200 + 12'h100 * lap), 3,
                      address_in(areas[(i + 1) % 4], 12'(12'h200 + 12'h100 * ((lap + (i == 3)) % 3))),
                      i % 2 == 0 ? TYPE_CALL : TYPE_RETURN));
      measure_on = 1'b1;
      traffic_on(0, 2);
      wait_cycles(7000);

      // a loop in one region calling a leaf in another
      caller = region('hD20);
      leaf = region('hD21);
      trace.delete();
      call_loop(caller, leaf);
      traffic_on(0, 0);
      retire_must_flow = 1'b1;
      wait_cycles(1500);
      read_counter(CNT_FP_REPLAYS, replays_before);
      loop_cycles = measure_cycles;
      loop_records = measure_records;
      wait_cycles(6000);
      read_counter(CNT_FP_REPLAYS, replays_after);
      loop_cycles = measure_cycles - loop_cycles;
      loop_records = measure_records - loop_records;
      retire_must_flow = 1'b0;
      measure_on = 1'b0;
      stop_traffic();
      expect_value("replays in the call loop", replays_after - replays_before, 0);
      if (loop_records != loop_cycles)
        fail($sformatf("call loop: %0d records in %0d cycles", loop_records, loop_cycles));
      else
        case_passed("O2");
      check_counters("workload", 300);

      // replay latency, probing slot 0 every cycle with the store port free
      latency_area = region('hD30);
      build_footprint(latency_area, 4);
      check_counters("latency footprint");
      enter_and_wait(region('hD31), 30);
      for (int i = 0; i < 16; i++)
        ids[i] = probe(slot_pc(latency_area, 0));
      wait_idle();
      wait_cycles(8);
      first_hit = -1;
      for (int i = 0; i < 16; i++)
        if (first_hit < 0 && probe_seen[ids[i]].hit && probe_seen[ids[i]].replayed)
          first_hit = i;
      for (int i = 1; i < 16; i++)
        if (probe_accepted[ids[i]] != probe_accepted[ids[i - 1]] + 1)
          fail("latency probes not accepted on consecutive edges");
      if (first_hit < 0) begin
        fail("slot 0 never found after region entry");
        replay_latency = 99;
      end else
        replay_latency = probe_accepted[ids[first_hit]] - probe_accepted[ids[0]];

      lookup_rate = measure_cycles == 0 ? 0 : int'(longint'(measure_lookups) * 100 / measure_cycles);
      retire_rate = measure_cycles == 0 ? 0 : int'(longint'(measure_records) * 100 / measure_cycles);
      $display("FIGURE lookup_rate_pct %0d", lookup_rate);
      $display("FIGURE retire_rate_pct %0d", retire_rate);
      $display("FIGURE lookup_latency_cycles %0d", latency_max);
      $display("FIGURE replay_latency_cycles %0d", replay_latency);
      if (lookup_rate < 100)
        fail($sformatf("lookup rate %0d%%", lookup_rate));
      if (retire_rate < 100)
        fail($sformatf("retire rate %0d%%", retire_rate));
      if (latency_max > 4)
        fail($sformatf("lookup latency %0d cycles", latency_max));
      if (replay_latency > 7)
        fail($sformatf("replay latency %0d cycles", replay_latency));
    endtask

    task test_random();
      logic [31:0] data;
      int          rounds;

      power_up();
      random_program(6 + seed % 3, 14);
      rounds = 5;
      for (int round = 0; round < rounds; round++) begin
        int length;
        set_ctrl(chance(80), chance(85));
        traffic_on(random_below(30), 3 + random_below(8));
        length = 900 + random_below(600);
        for (int i = 0; i < length; i++) begin
          if (chance(1))
            snoop(region_of(trace[random_below(trace.size())].pc));
          if (read_queue.size() == 0 && !read_active && chance(5))
            void'(axi_read_start(12'(4 * random_below(80)), random_below(2), random_below(3)));
          if (i == length / 2 && chance(40))
            void'(axi_write_start(REG_EPOCH, 32'(random_below(16)), 4'hF, random_below(2), random_below(2), random_below(2)));
          if (i == length / 3 && round == 1 + seed % 3) begin
            core_reset_hold = 1'b1;
          end
          if (i == length / 3 + 5)
            core_reset_hold = 1'b0;
          if (i == 2 * length / 3 && round == 2 + seed % 2)
            axi_reset_hold = 1'b1;
          if (i == 2 * length / 3 + 4 + seed % 3)
            axi_reset_hold = 1'b0;
          if (i % 400 == 399 && chance(30))
            void'(axi_write_start(REG_CTRL, 32'(random_below(4)), 4'(1 + random_below(15))));
          tick();
        end
        stop_traffic();
        check_counters($sformatf("random round %0d", round), 300);
        probe_program();
        check_counters($sformatf("random probes %0d", round), 100);
        if (chance(30))
          clear_counters();
      end
      axi_read(REG_INFO, data);
    endtask

  endclass
