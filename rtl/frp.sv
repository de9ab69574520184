module frp #(
  parameter int REPLAY_ENTRIES = 24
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

  // store side

endmodule
