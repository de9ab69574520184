module frp_btb_data_top (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lookup_read,
  input  logic [8:0]       lookup_set,
  input  logic             search_valid,
  input  logic [47:0]      search_addr,
  input  logic             resolve_valid,
  input  logic [47:0]      resolve_pc,
  input  logic [47:0]      resolve_target,
  input  logic [2:0]       resolve_type,
  input  logic [1:0]       insert_valid,
  input  logic [1:0][47:0] insert_pc,
  input  logic [1:0][47:0] insert_target,
  input  logic [1:0][2:0]  insert_type,
  input  logic             clear_valid,
  input  logic [35:0]      clear_region,
  input  logic             epoch_change
);

  // units around the BTB write port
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
  logic                  resolve_ready;
  logic                  update_request;
  logic                  update_write;
  logic [8:0]            update_set;
  logic [3:0]            update_ways;
  logic [63:0]           update_data;
  logic                  update_grant;
  logic [1:0][3:0][63:0] way_data;
  logic                  init_busy;
  logic                  ev_resolve;
  logic                  ev_drain;
  logic                  mutant_grant;
  logic [1:0][3:0][63:0] mutant_way_data;
  logic                  mutant_init_busy;

  frp_replay_buffer u_replay_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .search_valid     (search_valid),
    .search_addr      (search_addr),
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
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .lookup_read    (lookup_read),
    .lookup_set     (lookup_set),
    .update_request (update_request),
    .update_write   (update_write),
    .update_set     (update_set),
    .update_ways    (update_ways),
    .update_data    (update_data),
    .update_grant   (update_grant),
    .way_data       (way_data),
    .init_busy      (init_busy)
  );

  frp_btb_update u_btb_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  // The mutant sees the same requests. Its grant and read data go nowhere, so that any difference stays in
  // its own port registers.
  frp_btb_mutant u_btb_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .lookup_read    (lookup_read),
    .lookup_set     (lookup_set),
    .update_request (update_request),
    .update_write   (update_write),
    .update_set     (update_set),
    .update_ways    (update_ways),
    .update_data    (update_data),
    .update_grant   (mutant_grant),
    .way_data       (mutant_way_data),
    .init_busy      (mutant_init_busy)
  );

  // reset in the first cycle
  logic        past_valid = 1'b0;
  logic [63:0] past_update_data;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_update_data <= update_data;
  end

  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // update data steady into each write grant
  always_comb begin
    if (past_valid && rst_n && update_grant && update_write) begin
      assert (update_data == past_update_data);
    end
  end

  // mutant macro ports
  always_comb begin
    if (past_valid) begin
      for (int b = 0; b < 2; b++) begin
        assert (u_btb_mutant.port_enable[b] == u_btb.port_enable[b]);
        if (u_btb.port_enable[b] != '0) begin
          assert (u_btb_mutant.port_write[b] == u_btb.port_write[b]);
          assert (u_btb_mutant.port_row[b] == u_btb.port_row[b]);
        end
        if (u_btb.port_enable[b] != '0 && u_btb.port_write[b]) begin
          assert (u_btb_mutant.port_data[b] == u_btb.port_data[b]);
        end
      end
    end
  end

  // induction support
  // These facts hold in every state that reset leads to, and induction needs them to rule out the others. The
  // state codes follow the order of the update unit's state type, whose members a hierarchical name cannot
  // reach.
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_READ = 3'd1;

  always_comb begin
    if (past_valid) begin
      assert (!init_busy || u_btb_update.state inside {STATE_IDLE, STATE_READ});
      assert (u_btb_update.state == STATE_IDLE || u_btb_update.operation_drain
              || u_btb_update.queue_count != '0);
      assert (u_btb_update.queue_count <= 3'd4);
      assert (u_btb_update.queue_tail == u_btb_update.queue_head + u_btb_update.queue_count[1:0]);
      assert ((u_replay_buffer.held & (u_replay_buffer.held - 1'b1)) == '0);
      assert (u_replay_buffer.write_pointer != '0);
      assert ((u_replay_buffer.write_pointer & (u_replay_buffer.write_pointer - 1'b1)) == '0);
    end
  end

endmodule
