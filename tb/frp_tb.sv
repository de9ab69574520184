`timescale 1ns/1ps

module frp_tb;

  import frp_tb_pkg::*;

  logic        clk;
  logic        rst_core_n;
  logic        rst_axi_n;

  logic        fetch_req_valid;
  logic [47:0] fetch_req_addr;
  logic        fetch_ready;
  logic        fetch_pred_valid;
  logic        fetch_pred_hit;
  logic [4:0]  fetch_pred_offset;
  logic [2:0]  fetch_pred_type;
  logic [47:0] fetch_pred_target;
  logic        fetch_pred_replayed;

  logic        retire_valid;
  logic [47:0] retire_pc;
  logic [47:0] retire_target;
  logic [2:0]  retire_type;
  logic        retire_mispredict;
  logic        retire_replayed;
  logic        retire_ready;

  logic        snoop_valid;
  logic [35:0] snoop_region;
  logic        snoop_ready;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        axi_phase;

  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  frp dut (
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .rst_axi_n           (rst_axi_n),
    .fetch_req_valid     (fetch_req_valid),
    .fetch_req_addr      (fetch_req_addr),
    .fetch_ready         (fetch_ready),
    .fetch_pred_valid    (fetch_pred_valid),
    .fetch_pred_hit      (fetch_pred_hit),
    .fetch_pred_offset   (fetch_pred_offset),
    .fetch_pred_type     (fetch_pred_type),
    .fetch_pred_target   (fetch_pred_target),
    .fetch_pred_replayed (fetch_pred_replayed),
    .retire_valid        (retire_valid),
    .retire_pc           (retire_pc),
    .retire_target       (retire_target),
    .retire_type         (retire_type),
    .retire_mispredict   (retire_mispredict),
    .retire_replayed     (retire_replayed),
    .retire_ready        (retire_ready),
    .snoop_valid         (snoop_valid),
    .snoop_region        (snoop_region),
    .snoop_ready         (snoop_ready),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awprot        (s_axi_awprot),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arprot        (s_axi_arprot),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .axi_phase           (axi_phase),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // clock
  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run state
  string       test_name;
  int          seed;
  logic [63:0] random_state;
  int unsigned cycle;
  int unsigned cycle_limit;
  int          errors;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, reason);
    $error("%s", reason);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void expect_value(string what, longint seen, longint wanted);
    if (seen != wanted)
      fail($sformatf("%s: expected %0d, seen %0d", what, wanted, seen));
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    random_state = xorshift(random_state);
    return int'(random_state[47:16] % bound);
  endfunction

  function automatic logic [47:0] random48();
    random_state = xorshift(random_state);
    return random_state[55:8];
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // addresses
  localparam logic [9:0] CODE_TOP = 10'h2A5;
  localparam int FLUSH_REGION = 26'h3F_FFF0;

  function automatic logic [35:0] region(int unsigned number);
    return {CODE_TOP, 26'(number)};
  endfunction

  function automatic logic [47:0] block_of(logic [47:0] address);
    return {address[47:5], 5'd0};
  endfunction

  function automatic logic [47:0] far_target(logic [47:0] pc);
    return {~pc[47:38], pc[37:0]};
  endfunction

  // intent of the tests, applied by drive() at the falling edge
  bit core_reset_hold;
  bit axi_reset_hold;

  // fetch agent
  typedef struct {
    logic [47:0] address;
    int          id;
  } probe_t;

  typedef struct {
    int unsigned accepted;
    logic [47:0] address;
    int          id;
  } pending_t;

  probe_t      fetch_queue[$];
  pending_t    pending[$];
  bit          fetch_loop_on;
  logic [47:0] fetch_loop[$];
  int          fetch_loop_at;
  int          probe_count;
  prediction_t probe_seen[int];
  int unsigned probe_accepted[int];
  prediction_t expected_exact[int];

  // retire agent
  typedef struct {
    record_t record;
    int      gap;
  } retire_item_t;

  retire_item_t retire_queue[$];

  // snoop agent
  typedef struct {
    logic [35:0] region;
    int          gap;
  } snoop_item_t;

  snoop_item_t snoop_queue[$];

  // traffic from a program trace
  record_t     trace[$];
  bit          trace_fetch_on;
  bit          trace_retire_on;
  int          trace_gap_percent;
  int          trace_noise_percent;
  int          fetch_step;
  int          fetch_blocks;
  logic [47:0] fetch_address;
  bit          fetch_offered;
  int          retire_step;
  record_t     retire_current;
  bit          retire_offered;

  typedef struct packed {
    logic [47:0] target;
    logic        replayed;
  } seen_t;

  seen_t       seen_prediction[bit [47:0]];

  // AXI agent
  typedef struct {
    int          id;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [2:0]  prot;
    int          address_delay;
    int          data_delay;
    int          response_delay;
  } axi_op_t;

  axi_op_t     write_queue[$];
  axi_op_t     read_queue[$];
  int          axi_ops;
  bit          axi_done[int];
  bit          axi_aborted[int];
  logic [31:0] axi_data[int];

  bit          write_active;
  axi_op_t     write_op;
  bit          aw_done;
  bit          w_done;
  int          aw_wait;
  int          w_wait;
  int          b_wait;
  int unsigned write_final_edge;
  int          write_edges_waited;
  bit          write_effect_seen;

  bit          read_active;
  axi_op_t     read_op;
  bit          ar_done;
  int          ar_wait;
  int          r_wait;
  int unsigned read_data_edge;
  bit          read_data_seen;
  bit          read_strict;
  int unsigned read_strict_edge;
  int          read_edges_waited;

  // registers as the bench expects them
  typedef struct packed {
    int unsigned edge_number;
    logic [31:0] value;
  } change_t;

  change_t     ctrl_history[$];
  change_t     epoch_history[$];
  logic [31:0] ctrl_model;
  logic [31:0] epoch_model;

  // domain state seen by the bench
  bit          rst_core_n_last;
  bit          core_running;
  bit          core_was_running;
  bit          core_judge;
  int unsigned core_release;
  bit          fetch_ready_up;
  int unsigned sweep_cycles;
  int unsigned records_since_release;
  int unsigned snoop_stalls;
  int unsigned snoops_since_release;
  bit          retire_must_flow;

  bit          axi_running;
  bit          axi_was_running;
  bit          axi_judge;
  bit          axi_edge_last;
  bit          axi_first_cycle;
  int unsigned axi_offer_cycle;
  logic [31:0] rdata_held;

  // clock and reset unit as the bench expects it
  // Edge n is the rising edge that ends cycle n. The model holds axi_phase, the hold after a joint reset and
  // both registered resets as they stand after the edge that started the cycle.
  bit          power_up_low;
  bit          rst_axi_n_last;
  bit          clocking_known;
  bit          clocking_known_last;
  bit          joint_before;
  bit          joint_now;
  bit          phase_model;
  bit          hold_model;
  bit          axi_reset_seen;
  bit          axi_reset_seen_known;
  int unsigned joint_release;
  int unsigned release_axi_edge;
  int unsigned release_transfer_edge;
  int unsigned release_retire_edge;
  int unsigned release_snoop_edge;

  logic        prev_awready;
  logic        prev_wready;
  logic        prev_bvalid;
  logic [1:0]  prev_bresp;
  logic        prev_arready;
  logic        prev_rvalid;
  logic [31:0] prev_rdata;
  logic [1:0]  prev_rresp;
  bit          b_hold;
  bit          r_hold;
  bit          axi_first_edge;

  // accesses in the first cycle after a reset: fetch, retire, snoop, AXI
  int          first_accesses[4];

  // what the predictions may and must contain
  bit [1:0]    legal[bit [70:0]];

  typedef struct packed {
    logic [2:0]  btype;
    logic [37:0] target;
  } live_t;

  live_t       must_live[bit [29:0]];

  typedef struct packed {
    logic [2:0]  btype;
    logic [47:0] target;
    int unsigned sequence_number;
    bit          drained;
  } replayed_t;

  replayed_t   must_replayed[bit [47:0]];

  typedef struct packed {
    logic [29:0] key;
    logic [2:0]  btype;
    logic [37:0] target;
  } resolve_t;

  resolve_t    resolves_pending[$];
  bit          key_possible[bit [29:0]];
  int          set_keys[512];
  int unsigned drops_known;

  // footprint store, builder and replay as the bench expects them
  footprint_t  store[512];
  bit          open_valid;
  logic [35:0] open_region;
  slot_t [7:0] open_slots;
  int          open_count;
  logic [35:0] recent[$];
  logic [3:0]  core_epoch;
  bit          capture_on;
  bit          replay_on;
  int unsigned sweep_until;

  typedef struct {
    int unsigned ready;
    logic [35:0] region;
    footprint_t  footprint;
  } arming_t;

  arming_t     arming[$];
  int unsigned insert_sequence;
  int unsigned inserts_since_settle;
  bit          replay_trusted;
  int unsigned last_ctrl_cycle;
  bit          have_region;
  logic [35:0] last_region;
  int unsigned last_entry_cycle;
  int unsigned last_record_cycle;
  int unsigned last_activity_cycle;

  typedef struct packed {
    logic [35:0] region;
    int unsigned accepted;
  } snoop_seen_t;

  snoop_seen_t snoops_outstanding[$];

  // counters as the bench expects them
  int unsigned expected[COUNTERS];
  bit          exact[COUNTERS];
  int unsigned hits_seen;
  int unsigned hits_replayed;
  int unsigned hits_live;
  int unsigned mispredicts_seen;
  int unsigned dropped_bound;
  int unsigned inserts_bound;
  int unsigned decrements_bound;
  int unsigned closes_bound;

  // workload figures
  bit          measure_on;
  int unsigned measure_cycles;
  int unsigned measure_lookups;
  int unsigned measure_records;
  int unsigned latency_max;

  // scoreboard
  function automatic void note_key(logic [29:0] key);
    if (key_possible.exists(key))
      return;
    key_possible[key] = 1'b1;
    set_keys[key[13:5]]++;
    if (set_keys[key[13:5]] > 4)
      forget_set(key[13:5]);
  endfunction

  function automatic void forget_set(logic [8:0] set);
    logic [29:0] live_keys[$];
    logic [47:0] replay_keys[$];
    foreach (must_live[key])
      if (key[13:5] == set)
        live_keys.push_back(key);
    foreach (must_replayed[pc])
      if (pc[13:5] == set)
        replay_keys.push_back(pc);
    foreach (live_keys[i])
      must_live.delete(live_keys[i]);
    foreach (replay_keys[i])
      must_replayed.delete(replay_keys[i]);
  endfunction

  function automatic bit set_trusted(logic [47:0] pc);
    return set_keys[pc[13:5]] <= 4;
  endfunction

  function automatic void allow(logic [47:0] pc, logic [2:0] btype, logic [47:0] target, bit replayed);
    logic [70:0] entry;
    entry = {pc[29:0], btype, target[37:0]};
    if (!legal.exists(entry))
      legal[entry] = 2'b00;
    legal[entry][replayed] = 1'b1;
    note_key(pc[29:0]);
  endfunction

  function automatic bit allowed(logic [47:0] pc, logic [2:0] btype, logic [47:0] target, bit replayed);
    logic [70:0] entry;
    entry = {pc[29:0], btype, target[37:0]};
    return legal.exists(entry) && legal[entry][replayed];
  endfunction

  function automatic void forget_knowledge();
    legal.delete();
    must_live.delete();
    must_replayed.delete();
    resolves_pending.delete();
    key_possible.delete();
    foreach (set_keys[i])
      set_keys[i] = 0;
    seen_prediction.delete();
    arming.delete();
  endfunction

  // a resolve update of a branch, from the edge that accepts its record
  function automatic void learn_resolve(record_t record);
    resolve_t update;
    if (!fits_btb(record.pc, record.target))
      return;
    allow(record.pc, record.btype, record.target, 1'b0);
    must_live.delete(record.pc[29:0]);
    update.key = record.pc[29:0];
    update.btype = record.btype;
    update.target = record.target[37:0];
    resolves_pending.push_back(update);
  endfunction

  // every resolve update accepted so far is written, unless one was dropped
  function automatic void trust_resolves(int unsigned drops);
    if (drops != drops_known) begin
      $display("NOTE cycle %0d: %0d resolve updates dropped, %0d left untrusted",
               cycle, drops - drops_known, resolves_pending.size());
      drops_known = drops;
      resolves_pending.delete();
      return;
    end
    foreach (resolves_pending[i]) begin
      live_t entry;
      entry.btype = resolves_pending[i].btype;
      entry.target = resolves_pending[i].target;
      if (set_keys[resolves_pending[i].key[13:5]] <= 4)
        must_live[resolves_pending[i].key] = entry;
    end
    resolves_pending.delete();
  endfunction

  function automatic void check_prediction(pending_t request, prediction_t seen);
    logic [47:0] address;
    logic [29:0] key;
    logic [47:0] pc;
    int          must_offset;
    string       where;
    address = request.address;
    where = $sformatf("prediction for %h accepted at %0d", address, request.accepted);
    if (!seen.hit) begin
      if (seen.offset != 0 || seen.btype != 0 || seen.target != 0 || seen.replayed)
        fail($sformatf("%s: miss with fields not zero", where));
    end

    // lowest entry that must be found
    must_offset = 32;
    for (int offset = address[4:0]; offset < 32; offset++) begin
      key = {address[29:5], 5'(offset)};
      pc = {address[47:5], 5'(offset)};
      if (must_live.exists(key) || must_replayed.exists(pc)) begin
        must_offset = offset;
        break;
      end
    end
    if (!seen.hit) begin
      if (must_offset < 32)
        fail($sformatf("%s: miss, but the branch at offset %0d must be found", where, must_offset));
      return;
    end

    key = {address[29:5], seen.offset};
    pc = {address[47:5], seen.offset};
    if (seen.offset < address[4:0])
      fail($sformatf("%s: hit at offset %0d, before the request", where, seen.offset));
    else if (seen.offset > must_offset)
      fail($sformatf("%s: hit at offset %0d passes the branch at offset %0d", where, seen.offset, must_offset));
    else if (seen.target[47:38] != address[47:38])
      fail($sformatf("%s: target %h outside the request's upper bits", where, seen.target));
    else if (!allowed(pc, seen.btype, seen.target, seen.replayed))
      fail($sformatf("%s: hit at offset %0d type %0d target %h replayed %0b names no branch that may be there",
                     where, seen.offset, seen.btype, seen.target, seen.replayed));
    else if (seen.offset == must_offset) begin
      if (must_live.exists(key)) begin
        if (seen.replayed || seen.btype != must_live[key].btype || seen.target[37:0] != must_live[key].target)
          fail($sformatf("%s: hit type %0d target %h replayed %0b, expected the live entry type %0d target %h",
                         where, seen.btype, seen.target, seen.replayed, must_live[key].btype,
                         {address[47:38], must_live[key].target}));
      end else if (seen.replayed) begin
        if (seen.btype != must_replayed[pc].btype || seen.target != must_replayed[pc].target)
          fail($sformatf("%s: replayed hit type %0d target %h, expected type %0d target %h",
                         where, seen.btype, seen.target, must_replayed[pc].btype, must_replayed[pc].target));
      end
    end
  endfunction

  // footprint model
  function automatic bit on_recent(logic [35:0] area);
    foreach (recent[i])
      if (recent[i] == area)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void leave_recent(logic [35:0] area);
    for (int i = recent.size() - 1; i >= 0; i--)
      if (recent[i] == area)
        recent.delete(i);
  endfunction

  function automatic void model_close();
    footprint_t stored;
    logic [8:0] index;
    int         added;
    if (!open_valid || open_count == 0)
      return;
    index = open_region[8:0];
    stored = store[index];
    if (!stored.valid || stored.tag != open_region[35:9] || stored.epoch != core_epoch) begin
      stored = '0;
      stored.valid = 1'b1;
      stored.confidence = 2'd3;
      stored.epoch = core_epoch;
      stored.tag = open_region[35:9];
      stored.slots = open_slots;
      store[index] = stored;
      expected[CNT_FP_WRITES]++;
      leave_recent(open_region);
      return;
    end
    added = 0;
    for (int slot = 0; slot < open_count; slot++) begin
      bit present;
      present = 1'b0;
      for (int k = 0; k < 8; k++)
        if (stored.slots[k].used && stored.slots[k].offset == open_slots[slot].offset)
          present = 1'b1;
      if (present)
        continue;
      for (int k = 0; k < 8; k++)
        if (!stored.slots[k].used) begin
          stored.slots[k] = open_slots[slot];
          added++;
          break;
        end
    end
    if (added != 0) begin
      store[index] = stored;
      expected[CNT_FP_WRITES]++;
      leave_recent(open_region);
    end
  endfunction

  function automatic void model_build(record_t record);
    logic [35:0] area;
    bit          fits;
    area = region_of(record.pc);
    if (!open_valid || area != open_region) begin
      model_close();
      open_valid = 1'b1;
      open_region = area;
      open_slots = '0;
      open_count = 0;
    end
    fits = fits_footprint(record.pc, record.target);
    if (!fits) begin
      expected[CNT_DROPPED]++;
      return;
    end
    allow(record.pc, record.btype, record.target, 1'b1);
    for (int k = 0; k < open_count; k++)
      if (open_slots[k].offset == record.pc[11:0])
        return;
    if (open_count == 8)
      return;
    open_slots[open_count] = encode_slot(record.pc, record.target, record.btype);
    open_count++;
  endfunction

  function automatic void model_decrement(logic [47:0] pc);
    logic [8:0] index;
    index = index_of(pc);
    if (!store[index].valid || store[index].tag != pc[47:21] || store[index].epoch != core_epoch)
      return;
    store[index].confidence = store[index].confidence - 2'd1;
    if (store[index].confidence == 2'd0) begin
      store[index].valid = 1'b0;
      expected[CNT_CONF_INVALS]++;
    end
  endfunction

  function automatic bit poisoned(logic [35:0] area);
    foreach (snoops_outstanding[i])
      if (snoops_outstanding[i].region == area)
        return 1'b1;
    return 1'b0;
  endfunction

  // one record, in the order of the retire stream
  function automatic void model_record(record_t record);
    last_record_cycle = cycle;
    if (!is_branch(record.btype))
      return;
    closes_bound++;
    if (!fits_footprint(record.pc, record.target))
      dropped_bound++;
    if (record.mispredict) begin
      mispredicts_seen++;
      learn_resolve(record);
      if (record.replayed)
        decrements_bound++;
    end
    if (poisoned(region_of(record.pc))) begin
      exact[CNT_FP_WRITES] = 1'b0;
      exact[CNT_DROPPED] = 1'b0;
      exact[CNT_CONF_INVALS] = 1'b0;
    end
    if (record.mispredict && record.replayed && capture_on)
      model_decrement(record.pc);
    if (capture_on)
      model_build(record);
  endfunction

  function automatic void drop_replayed(logic [35:0] area, bit every_region);
    logic [47:0] gone[$];
    foreach (must_replayed[pc])
      if (every_region || pc[47:12] == area)
        gone.push_back(pc);
    foreach (gone[i])
      must_replayed.delete(gone[i]);
    for (int i = arming.size() - 1; i >= 0; i--)
      if (every_region || arming[i].region == area)
        arming.delete(i);
  endfunction

  function automatic void model_snoop(logic [35:0] area);
    snoop_seen_t item;
    if (have_region && last_region == area && cycle - last_entry_cycle < 24) begin
      exact[CNT_FP_REPLAYS] = 1'b0;
      replay_trusted = 1'b0;
    end
    if (cycle - last_record_cycle < 200) begin
      exact[CNT_FP_WRITES] = 1'b0;
      exact[CNT_DROPPED] = 1'b0;
      exact[CNT_CONF_INVALS] = 1'b0;
    end
    if (cycle - last_entry_cycle < 300)
      exact[CNT_DRAINS] = 1'b0;
    store[area[8:0]] = '0;
    if (open_valid && open_region == area)
      open_valid = 1'b0;
    leave_recent(area);
    drop_replayed(area, 1'b0);
    expected[CNT_SNOOP_INVALS]++;
    item.region = area;
    item.accepted = cycle;
    snoops_outstanding.push_back(item);
  endfunction

  function automatic void model_epoch_change(logic [3:0] value);
    if (value == core_epoch)
      return;
    if (cycle - last_entry_cycle < 24)
      exact[CNT_FP_REPLAYS] = 1'b0;
    if (cycle - last_record_cycle < 200) begin
      exact[CNT_FP_WRITES] = 1'b0;
      exact[CNT_DROPPED] = 1'b0;
      exact[CNT_CONF_INVALS] = 1'b0;
    end
    if (cycle - last_entry_cycle < 300)
      exact[CNT_DRAINS] = 1'b0;
    core_epoch = value;
    foreach (store[i])
      store[i] = '0;
    open_valid = 1'b0;
    recent.delete();
    replay_trusted = 1'b1;
    drop_replayed('0, 1'b1);
    sweep_until = cycle + INIT_ROWS + 12;
  endfunction

  // a lookup whose region differs from the last one
  function automatic void model_region_entry(logic [35:0] area);
    footprint_t stored;
    arming_t    item;
    int         slots;
    bit         content_known;
    expected[CNT_REGION_ENTRIES]++;

    // the previous replay may have been cut short, or its read never granted
    if (cycle - last_entry_cycle < 16) begin
      arming.delete();
      replay_trusted = 1'b0;
    end
    last_entry_cycle = cycle;
    if (!replay_on && cycle - last_ctrl_cycle > 8)
      return;
    if (poisoned(area) || cycle - last_ctrl_cycle <= 8)
      replay_trusted = 1'b0;
    if (cycle + 24 > sweep_until && cycle < sweep_until + 24)
      replay_trusted = 1'b0;
    content_known = replay_trusted && cycle - last_record_cycle > 200;
    if (!content_known) begin
      exact[CNT_FP_REPLAYS] = 1'b0;
      exact[CNT_DRAINS] = 1'b0;
      forget_undrained();
    end
    if (!replay_on || cycle < sweep_until || on_recent(area))
      return;

    recent.push_back(area);
    if (recent.size() > 4)
      void'(recent.pop_front());
    stored = store[area[8:0]];
    if (!stored.valid || stored.tag != area[35:9] || stored.epoch != core_epoch)
      return;
    expected[CNT_FP_REPLAYS]++;
    slots = 0;
    for (int k = 0; k < 8; k++)
      if (stored.slots[k].used)
        slots++;
    inserts_bound += slots;
    expected[CNT_DRAINS] += slots;
    inserts_since_settle += slots;
    if (inserts_since_settle > REPLAY_ENTRIES - 2)
      exact[CNT_DRAINS] = 1'b0;
    if (!content_known)
      return;
    item.ready = cycle + 14;
    item.region = area;
    item.footprint = stored;
    arming.push_back(item);
  endfunction

  function automatic void forget_undrained();
    logic [47:0] gone[$];
    foreach (must_replayed[pc])
      if (!must_replayed[pc].drained)
        gone.push_back(pc);
    foreach (gone[i])
      must_replayed.delete(gone[i]);
    arming.delete();
  endfunction

  // entries of a finished replay must be found from now on
  function automatic void arm_replays();
    while (arming.size() != 0 && arming[0].ready <= cycle) begin
      arming_t item;
      item = arming.pop_front();
      for (int k = 0; k < 8; k++) begin
        replayed_t   entry;
        slot_t       slot;
        logic [47:0] pc;
        slot = item.footprint.slots[k];
        if (!slot.used)
          continue;
        pc = {item.region, slot.offset};
        entry.btype = slot.btype;
        entry.target = decode_target(item.region, slot);
        entry.sequence_number = insert_sequence;
        entry.drained = 1'b0;
        insert_sequence++;
        if (set_trusted(pc) && fits_btb(pc, entry.target))
          must_replayed[pc] = entry;
      end
      expire_replayed();
    end
  endfunction

  // the buffer is overwritten in circular order
  function automatic void expire_replayed();
    logic [47:0] gone[$];
    foreach (must_replayed[pc])
      if (!must_replayed[pc].drained && insert_sequence - must_replayed[pc].sequence_number > REPLAY_ENTRIES - 2)
        gone.push_back(pc);
    foreach (gone[i])
      must_replayed.delete(gone[i]);
  endfunction

  function automatic void mark_drained();
    foreach (must_replayed[pc])
      must_replayed[pc].drained = 1'b1;
  endfunction

  function automatic void reset_expectations();
    foreach (expected[i]) begin
      expected[i] = 0;
      exact[i] = 1'b1;
    end
    hits_seen = 0;
    hits_replayed = 0;
    hits_live = 0;
    mispredicts_seen = 0;
    dropped_bound = 0;
    inserts_bound = 0;
    decrements_bound = 0;
    closes_bound = 0;
    drops_known = 0;
  endfunction

  function automatic void core_reset_model();
    forget_knowledge();
    reset_expectations();
    foreach (store[i])
      store[i] = '0;
    open_valid = 1'b0;
    recent.delete();
    replay_trusted = 1'b1;
    inserts_since_settle = 0;
    snoops_outstanding.delete();
    have_region = 1'b0;
    core_epoch = epoch_model[3:0];
    sweep_until = 0;
  endfunction

  // register model
  function automatic logic [31:0] register_mask(logic [11:0] address);
    if (address == REG_CTRL)
      return 32'h3;
    if (address == REG_EPOCH)
      return 32'hF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] value_at(logic [11:0] address, int unsigned edge_number, bit inclusive);
    logic [31:0] value;
    value = '0;
    if (address == REG_CTRL) begin
      foreach (ctrl_history[i])
        if (ctrl_history[i].edge_number < edge_number || (inclusive && ctrl_history[i].edge_number == edge_number))
          value = ctrl_history[i].value;
    end else begin
      foreach (epoch_history[i])
        if (epoch_history[i].edge_number < edge_number || (inclusive && epoch_history[i].edge_number == edge_number))
          value = epoch_history[i].value;
    end
    return value;
  endfunction

  function automatic void apply_register(logic [11:0] address, logic [31:0] value, int unsigned edge_number);
    change_t change;
    change.edge_number = edge_number;
    change.value = value;
    if (address == REG_CTRL) begin
      if (cycle - last_record_cycle < 200) begin
        exact[CNT_FP_WRITES] = 1'b0;
        exact[CNT_DROPPED] = 1'b0;
        exact[CNT_CONF_INVALS] = 1'b0;
      end
      ctrl_model = value;
      ctrl_history.push_back(change);
      capture_on = value[0];
      replay_on = value[1];
      last_ctrl_cycle = cycle;
    end else begin
      epoch_model = value;
      epoch_history.push_back(change);
      model_epoch_change(value[3:0]);
    end
  endfunction

  function automatic void apply_write(axi_op_t op, int unsigned edge_number);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    if (op.address == REG_COUNTER_CLEAR) begin
      if (op.strobe[0] && op.data[0])
        counters_cleared();
      return;
    end
    mask = register_mask(op.address);
    if (mask == 0)
      return;
    old_value = (op.address == REG_CTRL) ? ctrl_model : epoch_model;
    new_value = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (op.strobe[lane])
        new_value[lane*8 +: 8] = op.data[lane*8 +: 8];
    new_value &= mask;
    apply_register(op.address, new_value, edge_number);
  endfunction

  function automatic void counters_cleared();
    if (cycle - last_activity_cycle < 300)
      foreach (exact[i])
        exact[i] = 1'b0;
    foreach (expected[i])
      expected[i] = 0;
    hits_seen = 0;
    hits_replayed = 0;
    hits_live = 0;
    mispredicts_seen = 0;
    dropped_bound = 0;
    inserts_bound = 0;
    decrements_bound = 0;
    closes_bound = 0;
    drops_known = 0;
  endfunction

  function automatic void check_read(axi_op_t op, logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] new_value;
    string       where;
    where = $sformatf("read of %h", op.address);
    case (op.address)
      REG_CTRL, REG_EPOCH: begin
        if (read_strict) begin
          old_value = value_at(op.address, read_strict_edge, 1'b0);
          if (data != old_value)
            fail($sformatf("%s accepted with a write: %h, expected the old value %h", where, data, old_value));
        end else begin
          old_value = value_at(op.address, read_data_edge, 1'b0);
          new_value = value_at(op.address, read_data_edge, 1'b1);
          if (data != old_value && data != new_value)
            fail($sformatf("%s: %h, expected %h", where, data, new_value));
        end
      end
      REG_STATUS:
        if (data[31:2] != 0)
          fail($sformatf("%s: reserved bits set in %h", where, data));
      REG_COUNTER_CLEAR:
        expect_value(where, data, 0);
      REG_INFO:
        expect_value(where, data, REPLAY_ENTRIES);
      default:
        if (op.address < REG_COUNTER_BASE || op.address >= REG_COUNTER_BASE + 4 * COUNTERS)
          expect_value($sformatf("%s, unmapped", where), data, 0);
    endcase
  endfunction

  // inputs, half a cycle before the edge that takes them
  function automatic void drive();
    rst_core_n = !core_reset_hold;
    rst_axi_n = !axi_reset_hold;
    scan_en = 1'b0;
    scan_in = '0;

    // fetch
    if (fetch_queue.size() != 0) begin
      fetch_req_valid = 1'b1;
      fetch_req_addr = fetch_queue[0].address;
    end else if (fetch_loop_on && fetch_loop.size() != 0) begin
      fetch_req_valid = 1'b1;
      fetch_req_addr = fetch_loop[fetch_loop_at];
    end else if (trace_fetch_on && trace.size() != 0) begin
      if (!fetch_offered)
        fetch_offered = !chance(trace_gap_percent);
      fetch_req_valid = fetch_offered;
      fetch_req_addr = fetch_offered ? fetch_address : random48();
    end else begin
      fetch_req_valid = 1'b0;
      fetch_req_addr = random48();
    end

    // retire
    if (retire_queue.size() != 0 && retire_queue[0].gap == 0) begin
      retire_valid = 1'b1;
      {retire_pc, retire_target, retire_type, retire_mispredict, retire_replayed} = retire_queue[0].record;
    end else if (retire_queue.size() == 0 && trace_retire_on && trace.size() != 0) begin
      if (!retire_offered) begin
        if (!chance(trace_gap_percent)) begin
          retire_current = next_trace_record();
          retire_offered = 1'b1;
        end
      end
      retire_valid = retire_offered;
      if (retire_offered)
        {retire_pc, retire_target, retire_type, retire_mispredict, retire_replayed} = retire_current;
      else
        {retire_pc, retire_target, retire_type, retire_mispredict, retire_replayed} =
          {random48(), random48(), 5'(random_below(32))};
    end else begin
      retire_valid = 1'b0;
      {retire_pc, retire_target, retire_type, retire_mispredict, retire_replayed} =
        {random48(), random48(), 5'(random_below(32))};
    end

    // snoop
    if (snoop_queue.size() != 0 && snoop_queue[0].gap == 0) begin
      snoop_valid = 1'b1;
      snoop_region = snoop_queue[0].region;
    end else begin
      snoop_valid = 1'b0;
      snoop_region = 36'(random48());
    end

    // AXI master, only after an AXI edge
    // A test may also offer a transfer in the first cycle after a joint reset, when no AXI edge has passed.
    if (axi_edge_last || cycle == axi_offer_cycle)
      drive_axi();
  endfunction

  function automatic void drive_axi();
    if (!write_active && write_queue.size() != 0) begin
      write_op = write_queue.pop_front();
      write_active = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      aw_wait = write_op.address_delay;
      w_wait = write_op.data_delay;
      b_wait = write_op.response_delay;
      write_edges_waited = 0;
      write_effect_seen = 1'b0;
    end
    if (write_active) begin
      s_axi_awvalid = !aw_done && aw_wait == 0;
      s_axi_wvalid = !w_done && w_wait == 0;
      s_axi_bready = aw_done && w_done && b_wait == 0;
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      if (aw_done && w_done && b_wait > 0)
        b_wait--;
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = random_below(2) == 0;
    end
    if (s_axi_awvalid) begin
      s_axi_awaddr = write_op.address;
      s_axi_awprot = write_op.prot;
    end else begin
      s_axi_awaddr = 12'(random48());
      s_axi_awprot = 3'(random48());
    end
    if (s_axi_wvalid) begin
      s_axi_wdata = write_op.data;
      s_axi_wstrb = write_op.strobe;
    end else begin
      s_axi_wdata = 32'(random48());
      s_axi_wstrb = 4'(random48());
    end

    if (!read_active && read_queue.size() != 0) begin
      read_op = read_queue.pop_front();
      read_active = 1'b1;
      ar_done = 1'b0;
      ar_wait = read_op.address_delay;
      r_wait = read_op.response_delay;
      read_edges_waited = 0;
      read_data_seen = 1'b0;
      read_strict = 1'b0;
    end
    if (read_active) begin
      s_axi_arvalid = !ar_done && ar_wait == 0;
      s_axi_rready = ar_done && r_wait == 0;
      if (ar_wait > 0)
        ar_wait--;
      if (ar_done && r_wait > 0)
        r_wait--;
    end else begin
      s_axi_arvalid = 1'b0;
      s_axi_rready = random_below(2) == 0;
    end
    if (s_axi_arvalid) begin
      s_axi_araddr = read_op.address;
      s_axi_arprot = read_op.prot;
    end else begin
      s_axi_araddr = 12'(random48());
      s_axi_arprot = 3'(random48());
    end
  endfunction

  // program traces
  function automatic record_t next_trace_record();
    record_t record;
    logic [47:0] pc;
    record = trace[retire_step];
    retire_step = (retire_step + 1) % trace.size();
    pc = record.pc;
    if (seen_prediction.exists(pc) && seen_prediction[pc].target == record.target) begin
      record.mispredict = 1'b0;
      record.replayed = seen_prediction[pc].replayed;
    end else begin
      record.mispredict = 1'b1;
      record.replayed = seen_prediction.exists(pc) ? seen_prediction[pc].replayed : 1'b0;
    end
    if (chance(trace_noise_percent)) begin
      case (random_below(4))
        0: record.mispredict = 1'b1;
        1: record.btype = random_below(2) == 0 ? TYPE_NONE : TYPE_RESERVED;
        2: begin
          record.mispredict = 1'b1;
          record.replayed = 1'b1;
        end
        default: record.target = record.pc + 48'(random_below(64) * 4);
      endcase
    end
    return record;
  endfunction

  function automatic void fetch_trace_start();
    fetch_step = 0;
    fetch_blocks = 0;
    fetch_address = trace[trace.size() - 1].target;
    fetch_offered = 1'b0;
  endfunction

  function automatic void fetch_trace_advance();
    record_t branch;
    branch = trace[fetch_step];
    fetch_blocks++;
    if (fetch_address[47:5] == branch.pc[47:5] || fetch_blocks > 6) begin
      fetch_address = branch.target;
      fetch_step = (fetch_step + 1) % trace.size();
      fetch_blocks = 0;
    end else begin
      fetch_address = {fetch_address[47:5] + 43'd1, 5'd0};
    end
  endfunction

  // one edge of the clock and reset unit, from the reset inputs that it sampled
  // Before the first joint reset the divider and the hold may start in any state, so nothing that depends on
  // them is judged.
  function automatic void clocking_step();
    joint_before = joint_now;
    joint_now = !rst_core_n_last && !rst_axi_n_last;
    axi_was_running = axi_running;
    clocking_known_last = clocking_known;
    if (clocking_known) begin
      core_running = rst_core_n_last && !hold_model;
      if (joint_before)
        axi_running = 1'b0;
      else if (phase_model)
        axi_running = rst_axi_n_last && !hold_model;
      hold_model = joint_before || (hold_model && !phase_model);
      phase_model = !joint_before && !phase_model;
    end else if (joint_before && joint_now) begin
      clocking_known = 1'b1;
      core_running = 1'b0;
      axi_running = 1'b0;
      hold_model = 1'b1;
      phase_model = 1'b0;
    end else
      core_running = rst_core_n_last;

    // release of a joint reset
    if (clocking_known && joint_before && !joint_now) begin
      joint_release = cycle - 1;
      release_axi_edge = 0;
      release_transfer_edge = 0;
      release_retire_edge = 0;
      release_snoop_edge = 0;
    end

    // the AXI logic leaves its reset
    if (axi_judge && axi_running && !axi_was_running) begin
      axi_first_cycle = 1'b1;
      axi_first_edge = 1'b1;
    end
  endfunction

  // outputs, a quarter cycle before the edge
  function automatic void sample();
    bit axi_edge;
    bit core_first;
    bit fetch_first;

    clocking_step();
    axi_edge = axi_phase === 1'b1;
    if (joint_release != 0 && release_axi_edge == 0 && axi_edge)
      release_axi_edge = cycle;
    core_first = core_judge && core_running && !core_was_running;
    fetch_first = 1'b0;

    // core domain resets
    if (!core_running) begin
      fetch_ready_up = 1'b0;
      records_since_release = 0;
      snoops_since_release = 0;
    end
    if (core_judge) begin
      if ($isunknown({fetch_ready, fetch_pred_valid, fetch_pred_hit, fetch_pred_offset, fetch_pred_type,
                      fetch_pred_target, fetch_pred_replayed, retire_ready, snoop_ready}))
        fail("core output unknown");
      if (!core_running && (fetch_ready || retire_ready || snoop_ready))
        fail($sformatf("ready high in core reset: fetch %0b retire %0b snoop %0b", fetch_ready, retire_ready, snoop_ready));
      if (core_running && !core_was_running) begin
        core_release = cycle;
        if (!retire_ready || !snoop_ready)
          fail($sformatf("first cycle after core reset: retire_ready %0b snoop_ready %0b", retire_ready, snoop_ready));
      end
      if (core_running) begin
        if (!fetch_ready_up && fetch_ready) begin
          fetch_ready_up = 1'b1;
          fetch_first = 1'b1;
          sweep_cycles = cycle - core_release;
          if (sweep_cycles < INIT_ROWS || sweep_cycles > INIT_ROWS + 8)
            fail($sformatf("fetch_ready rose %0d cycles after core reset", sweep_cycles));
        end else if (fetch_ready_up && !fetch_ready)
          fail("fetch_ready fell outside core reset");
        else if (!fetch_ready_up && cycle - core_release > INIT_ROWS + 8)
          fail("fetch_ready still low after the init sweep");
        if (!retire_ready && (records_since_release < 64 || retire_must_flow))
          fail($sformatf("retire_ready low with %0d records accepted since reset", records_since_release));
        if (!snoop_ready && snoops_since_release < 4)
          fail("snoop_ready low with the snoop table not full");
      end
    end

    // fetch
    if (core_judge) begin
      prediction_t seen;
      seen = {fetch_pred_hit, fetch_pred_offset, fetch_pred_type, fetch_pred_target, fetch_pred_replayed};
      if (pending.size() != 0 && pending[0].accepted + 5 == cycle) begin
        pending_t request;
        request = pending.pop_front();
        if (!fetch_pred_valid)
          fail($sformatf("no prediction for %h accepted at %0d", request.address, request.accepted));
        else begin
          check_prediction(request, seen);
          if (measure_on && cycle - 1 - request.accepted > latency_max)
            latency_max = cycle - 1 - request.accepted;
          if (seen.hit) begin
            seen_t note;
            note.target = seen.target;
            note.replayed = seen.replayed;
            seen_prediction[{request.address[47:5], seen.offset}] = note;
            hits_seen++;
            if (seen.replayed)
              hits_replayed++;
            else
              hits_live++;
          end
          if (request.id != 0) begin
            probe_seen[request.id] = seen;
            if (expected_exact.exists(request.id) && seen != expected_exact[request.id])
              fail($sformatf("probe %0d of %h: hit %0b offset %0d type %0d target %h replayed %0b, expected hit %0b offset %0d type %0d target %h replayed %0b",
                             request.id, request.address, seen.hit, seen.offset, seen.btype, seen.target, seen.replayed,
                             expected_exact[request.id].hit, expected_exact[request.id].offset,
                             expected_exact[request.id].btype, expected_exact[request.id].target,
                             expected_exact[request.id].replayed));
          end
        end
      end else begin
        if (fetch_pred_valid)
          fail("prediction without a request");
        if (seen != '0)
          fail("prediction fields not zero without a prediction");
      end
    end
    if (!core_running)
      while (pending.size() != 0 && pending[pending.size() - 1].accepted + 5 >= cycle + 1)
        void'(pending.pop_back());
    if (fetch_req_valid && fetch_ready === 1'b1) begin
      pending_t    request;
      logic [35:0] area;
      request.accepted = cycle;
      request.address = fetch_req_addr;
      request.id = 0;
      if (fetch_queue.size() != 0) begin
        request.id = fetch_queue[0].id;
        void'(fetch_queue.pop_front());
        if (request.id != 0)
          probe_accepted[request.id] = cycle;
      end else if (fetch_loop_on && fetch_loop.size() != 0)
        fetch_loop_at = (fetch_loop_at + 1) % fetch_loop.size();
      else begin
        fetch_offered = 1'b0;
        fetch_trace_advance();
      end
      pending.push_back(request);
      if (fetch_first)
        first_accesses[0]++;
      expected[CNT_LOOKUPS]++;
      last_activity_cycle = cycle;
      if (measure_on)
        measure_lookups++;
      area = region_of(fetch_req_addr);
      if (!have_region || area != last_region)
        model_region_entry(area);
      have_region = 1'b1;
      last_region = area;
    end

    // retire
    if (retire_valid && retire_ready === 1'b1) begin
      record_t record;
      record = {retire_pc, retire_target, retire_type, retire_mispredict, retire_replayed};
      if (retire_queue.size() != 0)
        void'(retire_queue.pop_front());
      else
        retire_offered = 1'b0;
      model_record(record);
      if (core_first)
        first_accesses[1]++;
      if (joint_release != 0 && release_retire_edge == 0)
        release_retire_edge = cycle;
      records_since_release++;
      last_activity_cycle = cycle;
      if (measure_on)
        measure_records++;
    end else if (retire_queue.size() != 0 && retire_queue[0].gap != 0)
      retire_queue[0].gap--;
    if (core_running && retire_valid && retire_ready !== 1'b1)
      expected[CNT_RETIRE_STALLS]++;
    if (core_running && snoop_valid && snoop_ready !== 1'b1)
      snoop_stalls++;

    // snoop, younger than a record of the same edge
    if (snoop_valid && snoop_ready === 1'b1) begin
      void'(snoop_queue.pop_front());
      model_snoop(snoop_region);
      if (core_first)
        first_accesses[2]++;
      if (joint_release != 0 && release_snoop_edge == 0)
        release_snoop_edge = cycle;
      snoops_since_release++;
      last_activity_cycle = cycle;
    end else if (snoop_queue.size() != 0 && snoop_queue[0].gap != 0)
      snoop_queue[0].gap--;
    while (snoops_outstanding.size() != 0 && cycle - snoops_outstanding[0].accepted > 400)
      void'(snoops_outstanding.pop_front());

    if (measure_on)
      measure_cycles++;

    // AXI clock phase
    if (clocking_known) begin
      if (axi_phase !== phase_model)
        fail($sformatf("axi_phase %b, expected %b", axi_phase, phase_model));
      if (axi_edge && axi_edge_last)
        fail("AXI cycle of one core cycle");
    end

    // AXI slave
    sample_axi(axi_edge);

    rst_core_n_last = rst_core_n;
    rst_axi_n_last = rst_axi_n;
    core_was_running = core_running;
    axi_edge_last = axi_edge;

    // core reset acts at this edge, so outputs are judged from the next cycle
    if (!core_running) begin
      core_reset_model();
      core_judge = 1'b1;
    end

    arm_replays();
  endfunction

  function automatic void sample_axi(bit axi_edge);
    bit aw_now;
    bit w_now;
    bit ar_now;
    bit b_now;
    bit r_now;
    bit seen_known;
    bit seen;

    if (clocking_known) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI control output unknown");

      // registered AXI reset as the outputs show it
      // Every AXI output is ANDed with it, so any output high shows it high, and all low with no read
      // outstanding (ARREADY low) shows it low. Its paths into the AXI domain have two core cycles in the
      // constraints, which holds only while it never changes at an edge that an AXI edge follows.
      seen_known = 1'b1;
      seen = 1'b0;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || s_axi_rdata != 0)
        seen = 1'b1;
      else if (read_active && ar_done)
        seen_known = 1'b0;
      if (seen_known && axi_reset_seen_known && seen != axi_reset_seen && axi_edge)
        fail("registered AXI reset changed at an edge that an AXI edge follows");
      if (seen_known && seen != axi_running)
        fail($sformatf("registered AXI reset %0b at the AXI outputs, expected %0b", seen, axi_running));
      axi_reset_seen_known = seen_known;
      axi_reset_seen = seen;

      // outputs move only at AXI edges, or at an edge of a joint reset that no AXI edge follows
      if (clocking_known_last && !axi_edge_last && !(joint_before && !axi_edge)
          && {prev_awready, prev_wready, prev_bvalid, prev_bresp, prev_arready, prev_rvalid, prev_rdata,
              prev_rresp} !== {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                               s_axi_rvalid, s_axi_rdata, s_axi_rresp})
        fail($sformatf("AXI output changed at an edge that axi_phase does not mark (axi_phase now %b)", axi_phase));

      if (!axi_running && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("AXI ready high in AXI reset: aw %0b w %0b ar %0b", s_axi_awready, s_axi_wready, s_axi_arready));
      if (!axi_running && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI response valid in AXI reset");
      if (!axi_running && s_axi_rdata != 0)
        fail($sformatf("RDATA %h in AXI reset", s_axi_rdata));
    end

    if (axi_judge) begin
      if (axi_first_cycle) begin
        if (!s_axi_awready || !s_axi_wready || !s_axi_arready || s_axi_bvalid || s_axi_rvalid || s_axi_rdata != 0)
          fail($sformatf("first AXI cycle after reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b rdata %h",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_rdata));
        axi_first_cycle = 1'b0;
      end

      // RDATA holds the last data read
      if (s_axi_rvalid)
        rdata_held = s_axi_rdata;
      else if (axi_running && s_axi_rdata != rdata_held)
        fail($sformatf("RDATA %h without read data, expected the last data read %h", s_axi_rdata, rdata_held));

      // handshake rules
      if (write_active && aw_done && s_axi_awready)
        fail("AWREADY high before the write response is taken");
      if (write_active && w_done && s_axi_wready)
        fail("WREADY high before the write response is taken");
      if (read_active && ar_done && s_axi_arready)
        fail("ARREADY high before the read data is taken");
      if (s_axi_bvalid && !(write_active && aw_done && w_done))
        fail("BVALID without a write");
      if (s_axi_rvalid && !(read_active && ar_done))
        fail("RVALID without a read");
      if (s_axi_bvalid && s_axi_bresp != 2'b00)
        fail("BRESP not OKAY");
      if (s_axi_rvalid && s_axi_rresp != 2'b00)
        fail("RRESP not OKAY");
      // a response may be withdrawn once the registered AXI reset is low
      if (b_hold && axi_running && (!s_axi_bvalid || s_axi_bresp != prev_bresp))
        fail("BVALID dropped before BREADY");
      if (r_hold && axi_running && (!s_axi_rvalid || s_axi_rdata != prev_rdata))
        fail("RVALID or RDATA changed before RREADY");
      if (axi_edge_last) begin
        b_hold = 1'b0;
        r_hold = 1'b0;
      end

      // write takes effect at the edge that raises BVALID
      if (write_active && s_axi_bvalid && !write_effect_seen) begin
        write_effect_seen = 1'b1;
        apply_write(write_op, cycle - 1);
      end
      if (read_active && s_axi_rvalid && !read_data_seen) begin
        read_data_seen = 1'b1;
        read_data_edge = cycle - 1;
      end
    end

    if (axi_edge) begin
      aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
      w_now = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
      b_now = s_axi_bvalid === 1'b1 && s_axi_bready;
      r_now = s_axi_rvalid === 1'b1 && s_axi_rready;
      if (axi_judge) begin
        if (aw_now || w_now || ar_now || b_now || r_now)
          last_activity_cycle = cycle;
        if (axi_first_edge && (aw_now || w_now || ar_now))
          first_accesses[3]++;
        if (joint_release != 0 && release_transfer_edge == 0 && (aw_now || w_now || ar_now))
          release_transfer_edge = cycle;
        if (aw_now)
          aw_done = 1'b1;
        if (w_now)
          w_done = 1'b1;
        if ((aw_now || w_now) && aw_done && w_done) begin
          write_final_edge = cycle;
          write_edges_waited = 0;
        end
        if (ar_now) begin
          ar_done = 1'b1;
          read_edges_waited = 0;
          read_strict = write_active && aw_done && w_done && write_final_edge == cycle
                        && write_op.address == read_op.address;
          read_strict_edge = cycle;
        end
        if (write_active && aw_done && w_done && !s_axi_bvalid) begin
          write_edges_waited++;
          if (write_edges_waited > 4)
            fail($sformatf("no write response to %h", write_op.address));
        end
        if (read_active && ar_done && !s_axi_rvalid) begin
          read_edges_waited++;
          if (read_edges_waited > 4)
            fail($sformatf("no read data from %h", read_op.address));
        end
        if (b_now && write_active) begin
          axi_done[write_op.id] = 1'b1;
          write_active = 1'b0;
        end
        if (r_now && read_active) begin
          axi_done[read_op.id] = 1'b1;
          axi_data[read_op.id] = s_axi_rdata;
          check_read(read_op, s_axi_rdata);
          read_active = 1'b0;
        end
        b_hold = s_axi_bvalid && !s_axi_bready;
        r_hold = s_axi_rvalid && !s_axi_rready;
        if (!axi_first_cycle)
          axi_first_edge = 1'b0;
      end

      // the AXI logic resets at an AXI edge while its registered reset is low
      if (clocking_known && !axi_running) begin
        axi_judge = 1'b1;
        if (write_active && (aw_done || w_done)) begin
          axi_done[write_op.id] = 1'b1;
          axi_aborted[write_op.id] = 1'b1;
          write_active = 1'b0;
        end
        if (read_active && ar_done) begin
          axi_done[read_op.id] = 1'b1;
          axi_aborted[read_op.id] = 1'b1;
          read_active = 1'b0;
        end
        b_hold = 1'b0;
        r_hold = 1'b0;
        rdata_held = '0;
        if (ctrl_model != 0)
          apply_register(REG_CTRL, 0, cycle);
        if (epoch_model != 0)
          apply_register(REG_EPOCH, 0, cycle);
      end
    end

    prev_awready = s_axi_awready;
    prev_wready = s_axi_wready;
    prev_bvalid = s_axi_bvalid;
    prev_bresp = s_axi_bresp;
    prev_arready = s_axi_arready;
    prev_rvalid = s_axi_rvalid;
    prev_rdata = s_axi_rdata;
    prev_rresp = s_axi_rresp;
  endfunction

  // time
  event sampled;

  always begin
    @(negedge clk);
    // a clock that starts high or unknown falls at time zero, which starts no cycle
    if ($realtime == 0.0)
      @(negedge clk);
    cycle++;
    drive();
    #(period_ns / 4.0);
    sample();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      $finish;
    end
    ->sampled;
  end

  task automatic tick();
    @(sampled);
  endtask

  `include "frp_tb_tests.svh"

  frp_tb_runner runner;

  initial begin
    cycle = 0;
    errors = 0;
    probe_count = 0;
    axi_ops = 0;
    // the joint reset run holds both resets low from time zero, the others raise them first
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    power_up_low = test_name == "reset_joint";
    core_reset_hold = power_up_low;
    axi_reset_hold = power_up_low;
    rst_core_n = !power_up_low;
    rst_axi_n = !power_up_low;
    rst_core_n_last = !power_up_low;
    rst_axi_n_last = !power_up_low;
    core_running = 1'b1;
    core_was_running = 1'b1;
    core_judge = 1'b0;
    core_release = 0;
    fetch_ready_up = 1'b0;
    sweep_cycles = 0;
    records_since_release = 0;
    snoops_since_release = 0;
    snoop_stalls = 0;
    retire_must_flow = 1'b0;
    axi_running = 1'b1;
    axi_was_running = 1'b1;
    axi_judge = 1'b0;
    axi_edge_last = 1'b0;
    axi_first_cycle = 1'b0;
    rdata_held = '0;
    clocking_known = 1'b0;
    clocking_known_last = 1'b0;
    joint_before = 1'b0;
    joint_now = 1'b0;
    phase_model = 1'b0;
    hold_model = 1'b0;
    axi_reset_seen = 1'b0;
    axi_reset_seen_known = 1'b0;
    joint_release = 0;
    release_axi_edge = 0;
    release_transfer_edge = 0;
    release_retire_edge = 0;
    release_snoop_edge = 0;
    axi_offer_cycle = 0;
    b_hold = 1'b0;
    r_hold = 1'b0;
    axi_first_edge = 1'b0;
    foreach (first_accesses[i])
      first_accesses[i] = 0;
    fetch_req_valid = 1'b0;
    fetch_req_addr = '0;
    retire_valid = 1'b0;
    retire_pc = '0;
    retire_target = '0;
    retire_type = '0;
    retire_mispredict = 1'b0;
    retire_replayed = 1'b0;
    snoop_valid = 1'b0;
    snoop_region = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    write_active = 1'b0;
    read_active = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    fetch_loop_on = 1'b0;
    fetch_loop_at = 0;
    trace_fetch_on = 1'b0;
    trace_retire_on = 1'b0;
    trace_gap_percent = 0;
    trace_noise_percent = 0;
    fetch_offered = 1'b0;
    retire_offered = 1'b0;
    fetch_step = 0;
    retire_step = 0;
    ctrl_model = '0;
    epoch_model = '0;
    ctrl_history.delete();
    epoch_history.delete();
    capture_on = 1'b0;
    replay_on = 1'b0;
    core_epoch = '0;
    insert_sequence = 0;
    inserts_since_settle = 0;
    replay_trusted = 1'b1;
    last_ctrl_cycle = 0;
    have_region = 1'b0;
    last_region = '0;
    last_entry_cycle = 0;
    last_record_cycle = 0;
    last_activity_cycle = 0;
    measure_on = 1'b0;
    measure_cycles = 0;
    measure_lookups = 0;
    measure_records = 0;
    latency_max = 0;
    write_final_edge = 0;
    read_data_edge = 0;
    read_strict = 1'b0;
    read_strict_edge = 0;
    prev_awready = 1'b0;
    prev_wready = 1'b0;
    prev_bvalid = 1'b0;
    prev_bresp = '0;
    prev_arready = 1'b0;
    prev_rvalid = 1'b0;
    prev_rdata = '0;
    prev_rresp = '0;
    core_reset_model();

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    cycle_limit = 60000;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    runner = new();
    case (test_name)
      "basic":       runner.test_basic();
      "axi":         runner.test_axi();
      "reset_core":  runner.test_reset_core();
      "reset_axi":   runner.test_reset_axi();
      "reset_joint": runner.test_reset_joint();
      "snoop":       runner.test_snoop();
      "epoch":       runner.test_epoch();
      "contention":  runner.test_contention();
      "review":      runner.test_review();
      "workload":    runner.test_workload();
      "random":      runner.test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d cycles, %0d lookups, %0d hits (%0d replayed), %0d resolve updates, %0d AXI accesses",
             cycle, expected[CNT_LOOKUPS], hits_seen, hits_replayed, mispredicts_seen, axi_ops);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
