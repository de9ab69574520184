module frp #(
  parameter int REPLAY_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  input  logic        fetch_req_valid,
  input  logic [47:0] fetch_req_addr,
  output logic        fetch_ready,
  output logic        fetch_pred_valid,
  output logic        fetch_pred_hit,
  output logic [4:0]  fetch_pred_offset,
  output logic [2:0]  fetch_pred_type,
  output logic [47:0] fetch_pred_target,
  output logic        fetch_pred_replayed,

  input  logic        retire_valid,
  input  logic [47:0] retire_pc,
  input  logic [47:0] retire_target,
  input  logic [2:0]  retire_type,
  input  logic        retire_mispredict,
  input  logic        retire_replayed,
  output logic        retire_ready,

  input  logic        snoop_valid,
  input  logic [35:0] snoop_region,
  output logic        snoop_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        axi_phase,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  frp_clocking u_clocking (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_axi_n  (rst_axi_n),
    .scan_en    (scan_en),
    .axi_clk    (axi_clk),
    .core_rst_n (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .axi_phase  (axi_phase)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // control registers
  logic        ctrl_capture;
  logic        ctrl_replay;
  logic [3:0]  ctrl_epoch;
  logic        counter_clear;
  logic        init_busy;
  logic        btb_init_busy;
  logic        store_init_busy;
  logic        sweep_busy;
  logic [12:0][31:0] counter_values;

  assign init_busy = btb_init_busy | store_init_busy;

  frp_axi_regs #(
    .REPLAY_ENTRIES (REPLAY_ENTRIES)
  ) u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .ctrl_capture   (ctrl_capture),
    .ctrl_replay    (ctrl_replay),
    .ctrl_epoch     (ctrl_epoch),
    .counter_clear  (counter_clear),
    .status_init    (init_busy),
    .status_sweep   (sweep_busy),
    .counter_values (counter_values)
  );

  // event counters
  logic ev_lookup;
  logic ev_btb_hit;
  logic ev_replay_hit;
  logic ev_region_entry;
  logic ev_fp_write;
  logic ev_fp_replay;
  logic ev_dropped;
  logic ev_resolve_drop;
  logic ev_conf_inval;
  logic ev_snoop_inval;
  logic ev_drain;
  logic ev_resolve;
  logic ev_retire_stall;

  frp_counters u_counters (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clear      (counter_clear),
    .events     ({ev_retire_stall, ev_resolve, ev_drain, ev_snoop_inval,
                  ev_conf_inval, ev_resolve_drop, ev_dropped, ev_fp_replay,
                  ev_fp_write, ev_region_entry, ev_replay_hit, ev_btb_hit,
                  ev_lookup}),
    .values     (counter_values)
  );

  // signals between the lookup side and the store side
  logic        lookup_valid;
  logic [47:0] lookup_addr;
  logic [1:0]        insert_valid;
  logic [1:0][47:0]  insert_pc;
  logic [1:0][47:0]  insert_target;
  logic [1:0][2:0]   insert_type;
  logic        clear_valid;
  logic [35:0] clear_region;
  logic        epoch_change;
  logic        resolve_valid;
  logic [47:0] resolve_pc;
  logic [47:0] resolve_target;
  logic [2:0]  resolve_type;
  logic        resolve_ready;

  // lookup side
  logic                  btb_read;
  logic [1:0][3:0][63:0] way_data;
  logic                  candidate_valid;
  logic [4:0]            candidate_offset;
  logic [2:0]            candidate_type;
  logic [47:0]           candidate_target;
  logic                  drain_valid;
  logic [29:0]           drain_pc;
  logic [37:0]           drain_target;
  logic [2:0]            drain_type;
  logic                  drain_far;
  logic                  drain_cleared;
  logic                  drain_take;
  logic                  drain_release;
  logic                  drain_done;
  logic                  update_request;
  logic                  update_write;
  logic [8:0]            update_set;
  logic [3:0]            update_ways;
  logic [63:0]           update_data;
  logic                  update_grant;

  frp_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .init_busy           (init_busy),
    .fetch_req_valid     (fetch_req_valid),
    .fetch_req_addr      (fetch_req_addr),
    .fetch_ready         (fetch_ready),
    .fetch_pred_valid    (fetch_pred_valid),
    .fetch_pred_hit      (fetch_pred_hit),
    .fetch_pred_offset   (fetch_pred_offset),
    .fetch_pred_type     (fetch_pred_type),
    .fetch_pred_target   (fetch_pred_target),
    .fetch_pred_replayed (fetch_pred_replayed),
    .btb_read            (btb_read),
    .lookup_valid        (lookup_valid),
    .lookup_addr         (lookup_addr),
    .way_data            (way_data),
    .candidate_valid     (candidate_valid),
    .candidate_offset    (candidate_offset),
    .candidate_type      (candidate_type),
    .candidate_target    (candidate_target),
    .ev_lookup           (ev_lookup),
    .ev_btb_hit          (ev_btb_hit),
    .ev_replay_hit       (ev_replay_hit)
  );

  frp_replay_buffer #(
    .REPLAY_ENTRIES (REPLAY_ENTRIES)
  ) u_replay_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .search_valid     (lookup_valid),
    .search_addr      (lookup_addr),
    .candidate_valid  (candidate_valid),
    .candidate_offset (candidate_offset),
    .candidate_type   (candidate_type),
    .candidate_target (candidate_target),
    .insert_valid     (insert_valid),
    .insert_pc        (insert_pc),
    .insert_target    (insert_target),
    .insert_type      (insert_type),
    .clear_valid      (clear_valid),
    .clear_region     (clear_region),
    .epoch_change     (epoch_change),
    .drain_valid      (drain_valid),
    .drain_pc         (drain_pc),
    .drain_target     (drain_target),
    .drain_type       (drain_type),
    .drain_far        (drain_far),
    .drain_cleared    (drain_cleared),
    .drain_take       (drain_take),
    .drain_release    (drain_release),
    .drain_done       (drain_done)
  );

  frp_btb u_btb (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lookup_read    (btb_read),
    .lookup_set     (fetch_req_addr[13:5]),
    .update_request (update_request),
    .update_write   (update_write),
    .update_set     (update_set),
    .update_ways    (update_ways),
    .update_data    (update_data),
    .update_grant   (update_grant),
    .way_data       (way_data),
    .init_busy      (btb_init_busy)
  );

  frp_btb_update u_btb_update (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .resolve_valid  (resolve_valid),
    .resolve_pc     (resolve_pc),
    .resolve_target (resolve_target),
    .resolve_type   (resolve_type),
    .resolve_ready  (resolve_ready),
    .drain_valid    (drain_valid),
    .drain_pc       (drain_pc),
    .drain_target   (drain_target),
    .drain_type     (drain_type),
    .drain_far      (drain_far),
    .drain_cleared  (drain_cleared),
    .drain_take     (drain_take),
    .drain_release  (drain_release),
    .drain_done     (drain_done),
    .epoch_change   (epoch_change),
    .update_request (update_request),
    .update_write   (update_write),
    .update_set     (update_set),
    .update_ways    (update_ways),
    .update_data    (update_data),
    .update_grant   (update_grant),
    .way_data       (way_data),
    .ev_resolve     (ev_resolve),
    .ev_drain       (ev_drain)
  );

  // store side
  logic              head_valid;
  logic [47:0]       head_pc;
  logic [47:0]       head_target;
  logic [2:0]        head_type;
  logic              head_mispredict;
  logic              head_replayed;
  logic              head_pop;
  logic [6:0]        accepted_next;
  logic [6:0]        consumed_count;

  frp_retire_queue u_retire_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .retire_valid      (retire_valid),
    .retire_pc         (retire_pc),
    .retire_target     (retire_target),
    .retire_type       (retire_type),
    .retire_mispredict (retire_mispredict),
    .retire_replayed   (retire_replayed),
    .retire_ready      (retire_ready),
    .head_valid        (head_valid),
    .head_pc           (head_pc),
    .head_target       (head_target),
    .head_type         (head_type),
    .head_mispredict   (head_mispredict),
    .head_replayed     (head_replayed),
    .head_pop          (head_pop),
    .accepted_next     (accepted_next),
    .consumed_count    (consumed_count),
    .ev_retire_stall   (ev_retire_stall)
  );

  logic              snoop_request;
  logic [35:0]       snoop_request_region;
  logic              snoop_grant;
  logic [3:0]        poison_valid;
  logic [3:0][35:0]  poison_region;

  frp_snoop u_snoop (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .snoop_valid          (snoop_valid),
    .snoop_region         (snoop_region),
    .snoop_ready          (snoop_ready),
    .accepted_next        (accepted_next),
    .consumed_count       (consumed_count),
    .clear_request        (snoop_request),
    .clear_request_region (snoop_request_region),
    .clear_grant          (snoop_grant),
    .poison_valid         (poison_valid),
    .poison_region        (poison_region)
  );

  logic              op_valid;
  logic              op_close;
  logic [35:0]       op_region;
  logic [255:0]      op_slots;
  logic              op_grant;
  logic              pending_valid;
  logic              pending_close;
  logic [35:0]       pending_region;
  logic              result_close;
  logic              result_written;
  logic              result_replaced;
  logic              result_cleared;
  logic [35:0]       result_region;
  logic [255:0]      result_slots;

  frp_capture u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_capture    (ctrl_capture),
    .init_busy       (init_busy),
    .head_valid      (head_valid),
    .head_pc         (head_pc),
    .head_target     (head_target),
    .head_type       (head_type),
    .head_mispredict (head_mispredict),
    .head_replayed   (head_replayed),
    .head_pop        (head_pop),
    .accepted_next   (accepted_next),
    .consumed_count  (consumed_count),
    .poison_valid    (poison_valid),
    .poison_region   (poison_region),
    .clear_valid     (clear_valid),
    .clear_region    (clear_region),
    .epoch_change    (epoch_change),
    .op_valid        (op_valid),
    .op_close        (op_close),
    .op_region       (op_region),
    .op_slots        (op_slots),
    .op_grant        (op_grant),
    .pending_valid   (pending_valid),
    .pending_close   (pending_close),
    .pending_region  (pending_region),
    .result_close    (result_close),
    .result_replaced (result_replaced),
    .result_cleared  (result_cleared),
    .result_region   (result_region),
    .result_slots    (result_slots),
    .resolve_valid   (resolve_valid),
    .resolve_pc      (resolve_pc),
    .resolve_target  (resolve_target),
    .resolve_type    (resolve_type),
    .resolve_ready   (resolve_ready),
    .ev_dropped      (ev_dropped),
    .ev_resolve_drop (ev_resolve_drop)
  );

  logic              replay_request;
  logic [8:0]        replay_index;
  logic              replay_grant;
  logic [3:0]        epoch;
  logic [31:0]       read_tag;
  logic [255:0]      read_slots;

  frp_fp_store u_fp_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_epoch      (ctrl_epoch),
    .store_init_busy (store_init_busy),
    .sweep_busy      (sweep_busy),
    .epoch_change    (epoch_change),
    .epoch           (epoch),
    .snoop_request   (snoop_request),
    .snoop_region    (snoop_request_region),
    .snoop_grant     (snoop_grant),
    .clear_valid     (clear_valid),
    .clear_region    (clear_region),
    .replay_request  (replay_request),
    .replay_index    (replay_index),
    .replay_grant    (replay_grant),
    .read_tag        (read_tag),
    .read_slots      (read_slots),
    .op_valid        (op_valid),
    .op_close        (op_close),
    .op_region       (op_region),
    .op_slots        (op_slots),
    .op_grant        (op_grant),
    .pending_valid   (pending_valid),
    .pending_close   (pending_close),
    .pending_region  (pending_region),
    .result_close    (result_close),
    .result_written  (result_written),
    .result_replaced (result_replaced),
    .result_cleared  (result_cleared),
    .result_region   (result_region),
    .result_slots    (result_slots),
    .ev_fp_write     (ev_fp_write),
    .ev_conf_inval   (ev_conf_inval)
  );

  assign ev_snoop_inval = clear_valid;

  frp_replay u_replay (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_replay     (ctrl_replay),
    .store_init_busy (store_init_busy),
    .sweep_busy      (sweep_busy),
    .epoch_change    (epoch_change),
    .epoch           (epoch),
    .lookup_valid    (lookup_valid),
    .lookup_region   (lookup_addr[47:12]),
    .replay_request  (replay_request),
    .replay_index    (replay_index),
    .replay_grant    (replay_grant),
    .read_tag        (read_tag),
    .read_slots      (read_slots),
    .clear_valid     (clear_valid),
    .clear_region    (clear_region),
    .written_valid   (result_written),
    .written_region  (result_region),
    .insert_valid    (insert_valid),
    .insert_pc       (insert_pc),
    .insert_target   (insert_target),
    .insert_type     (insert_type),
    .ev_region_entry (ev_region_entry),
    .ev_fp_replay    (ev_fp_replay)
  );

endmodule
