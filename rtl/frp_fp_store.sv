module frp_fp_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    ctrl_epoch,

  output logic          store_init_busy,
  output logic          sweep_busy,
  output logic          epoch_change,
  output logic [3:0]    epoch,

  input  logic          snoop_request,
  input  logic [35:0]   snoop_region,
  output logic          snoop_grant,
  output logic          clear_valid,
  output logic [35:0]   clear_region,

  input  logic          replay_request,
  input  logic [8:0]    replay_index,
  output logic          replay_grant,
  output logic [31:0]   read_tag,
  output logic [255:0]  read_slots,

  input  logic          op_valid,
  input  logic          op_close,
  input  logic [35:0]   op_region,
  input  logic [255:0]  op_slots,
  output logic          op_grant,
  output logic          pending_valid,
  output logic          pending_close,
  output logic [35:0]   pending_region,

  output logic          result_close,
  output logic          result_written,
  output logic          result_replaced,
  output logic          result_cleared,
  output logic [35:0]   result_region,
  output logic [255:0]  result_slots,

  output logic          ev_fp_write,
  output logic          ev_conf_inval
);

  // core copy of the epoch
  always_ff @(posedge clk) begin
    epoch <= ctrl_epoch;
  end

  assign epoch_change = rst_n && ctrl_epoch != epoch;

  // init sweep
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_init_busy <= 1'b1;
      init_row <= '0;
    end else if (store_init_busy) begin
      store_init_busy <= init_row != 8'd255;
      init_row <= init_row + 8'd1;
    end
  end

  // epoch sweep, held back while the init sweep runs
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_row <= '0;
    end else if (epoch_change) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_busy && !store_init_busy) begin
      sweep_busy <= sweep_row != 8'd255;
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // capture operation in flight
  logic         stage_read;
  logic         stage_wait;
  logic         stage_merge;
  logic         held_close;
  logic [35:0]  held_region;
  logic [255:0] held_slots;

  // tag check and decrement
  logic [33:0] tag_word;
  logic        tag_hit;
  logic [1:0]  confidence;
  logic [33:0] decremented_tag;

  assign tag_hit = tag_word[33] && tag_word[26:0] == held_region[35:9] && tag_word[30:27] == epoch;
  assign confidence = tag_word[32:31] - 2'd1;
  assign decremented_tag = {confidence != 2'd0, confidence, tag_word[30:0]};

  // slot merge
  logic [7:0]        stored_used;
  logic [7:0]        own_used;
  logic [7:0]        present;
  logic [7:0]        missing;
  logic [7:0][2:0]   missing_rank;
  logic [7:0][2:0]   empty_rank;
  logic [7:0][31:0]  merged;
  logic              merge_adds;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stored_used[k] = read_slots[32*k+17 +: 3] != 3'd0;
      own_used[k] = held_slots[32*k+17 +: 3] != 3'd0;
    end
    for (int j = 0; j < 8; j++) begin
      present[j] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        present[j] = present[j] | (stored_used[k] && read_slots[32*k+20 +: 12] == held_slots[32*j+20 +: 12]);
      end
      missing[j] = own_used[j] && !present[j];
    end
  end

  // The k-th missing offset goes to the k-th empty slot, so the slot order of both is kept.
  logic [2:0] missing_seen;
  logic [2:0] empty_seen;

  always_comb begin
    missing_seen = '0;
    empty_seen = '0;
    for (int k = 0; k < 8; k++) begin
      missing_rank[k] = missing_seen;
      empty_rank[k] = empty_seen;
      missing_seen = missing_seen + {2'd0, missing[k]};
      empty_seen = empty_seen + {2'd0, !stored_used[k]};
    end
    for (int k = 0; k < 8; k++) begin
      merged[k] = read_slots[32*k +: 32];
      if (!stored_used[k]) begin
        merged[k] = '0;
        for (int j = 0; j < 8; j++) begin
          merged[k] = merged[k] | ({32{missing[j] && missing_rank[j] == empty_rank[k]}} & held_slots[32*j +: 32]);
        end
      end
    end
  end

  assign merge_adds = |missing && !(&stored_used);

  logic         will_write;
  logic         write_now;
  logic [255:0] close_slots;

  assign will_write = held_close ? !tag_hit || merge_adds : tag_hit;
  assign write_now = stage_merge && will_write && !epoch_change;
  assign close_slots = tag_hit ? merged : held_slots;

  // arbiter
  logic       sweeping;
  logic       port_free;
  logic       capture_request;
  logic [2:0] last_grant;

  assign sweeping = store_init_busy || sweep_busy;
  assign port_free = !sweeping && !epoch_change && !stage_read && !stage_wait && !(stage_merge && will_write);

  // A capture operation waits out the cycle of a snoop clear, so that the clear drops its queued
  // operations of the region before one of them can be granted.
  assign capture_request = op_valid && !clear_valid;

  assign snoop_grant = port_free && snoop_request
                       && !(last_grant[0] && (replay_request || capture_request))
                       && !(last_grant[1] && capture_request);
  assign replay_grant = port_free && replay_request
                        && !(last_grant[1] && (capture_request || snoop_request))
                        && !(last_grant[2] && snoop_request);
  assign op_grant = port_free && capture_request
                    && !(last_grant[2] && (snoop_request || replay_request))
                    && !(last_grant[0] && replay_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'b100;
    end else if (snoop_grant || replay_grant || op_grant) begin
      last_grant <= {op_grant, replay_grant, snoop_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_read <= 1'b0;
      stage_wait <= 1'b0;
      stage_merge <= 1'b0;
    end else begin
      stage_read <= op_grant;
      stage_wait <= stage_read && !epoch_change;
      stage_merge <= stage_wait && !epoch_change;
    end
  end

  always_ff @(posedge clk) begin
    if (op_grant) begin
      held_close <= op_close;
      held_region <= op_region;
      held_slots <= op_slots;
    end
  end

  // macro input registers
  logic [1:0]   tag_enable;
  logic         tag_write;
  logic [7:0]   tag_addr;
  logic [33:0]  tag_wdata;
  logic [7:0]   slot_enable;
  logic         slot_write;
  logic [5:0]   slot_addr;
  logic [255:0] slot_wdata;
  logic [8:0]   read_index;

  assign read_index = replay_grant ? replay_index : op_region[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_enable <= '0;
      slot_enable <= '0;
    end else if (sweeping) begin
      tag_enable <= 2'b11;
      slot_enable <= '0;
    end else if (write_now) begin
      tag_enable <= (held_close && tag_hit) ? 2'b00 : 2'(1) << held_region[8];
      slot_enable <= held_close ? 8'(1) << held_region[8:6] : 8'd0;
    end else if (snoop_grant) begin
      tag_enable <= 2'(1) << snoop_region[8];
      slot_enable <= '0;
    end else if (replay_grant || op_grant) begin
      tag_enable <= 2'(1) << read_index[8];
      slot_enable <= (replay_grant || op_close) ? 8'(1) << read_index[8:6] : 8'd0;
    end else begin
      tag_enable <= '0;
      slot_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      tag_write <= 1'b1;
      tag_addr <= store_init_busy ? init_row : sweep_row;
      tag_wdata <= '0;
    end else if (write_now) begin
      tag_write <= 1'b1;
      tag_addr <= held_region[7:0];
      tag_wdata <= held_close ? {1'b1, 2'd3, epoch, held_region[35:9]} : decremented_tag;
    end else if (snoop_grant) begin
      tag_write <= 1'b1;
      tag_addr <= snoop_region[7:0];
      tag_wdata <= '0;
    end else begin
      tag_write <= 1'b0;
      tag_addr <= read_index[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      slot_write <= 1'b1;
      slot_addr <= held_region[5:0];
    end else begin
      slot_write <= 1'b0;
      slot_addr <= read_index[5:0];
    end
  end

  // The write bus also returns the finished footprint to the close filter, written or found.
  always_ff @(posedge clk) begin
    if (stage_merge && held_close) begin
      slot_wdata <= close_slots;
    end
  end

  assign result_slots = slot_wdata;

  // macros
  logic [1:0][33:0]  tag_rdata;
  logic [7:0][255:0] slot_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_tag
    frp_sram_256x34 u_tag (
      .clk   (clk),
      .ce    (tag_enable[m]),
      .we    (tag_write),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[m])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_slot
    frp_sram_64x256 u_slot (
      .clk   (clk),
      .ce    (slot_enable[m]),
      .we    (slot_write),
      .addr  (slot_addr),
      .wdata (slot_wdata),
      .rdata (slot_rdata[m])
    );
  end

  // read capture
  logic [1:0]   tag_select;
  logic [7:0]   slot_select;
  logic [255:0] read_slots_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_select <= '0;
      slot_select <= '0;
    end else begin
      tag_select <= tag_enable & ~{2{tag_write}};
      slot_select <= slot_enable & ~{8{slot_write}};
    end
  end

  assign read_tag = {tag_word[33], tag_word[30:0]};

  always_ff @(posedge clk) begin
    tag_word <= ({34{tag_select[0]}} & tag_rdata[0]) | ({34{tag_select[1]}} & tag_rdata[1]);
  end

  always_comb begin
    read_slots_next = '0;
    for (int m = 0; m < 8; m++) begin
      read_slots_next = read_slots_next | ({256{slot_select[m]}} & slot_rdata[m]);
    end
  end

  always_ff @(posedge clk) begin
    read_slots <= read_slots_next;
  end

  // results to capture and replay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_close <= 1'b0;
      result_written <= 1'b0;
      result_cleared <= 1'b0;
    end else begin
      result_close <= stage_merge && held_close && !epoch_change;
      result_written <= write_now && held_close;
      result_cleared <= write_now && !held_close && confidence == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_merge) begin
      result_region <= held_region;
      result_replaced <= !tag_hit;
    end
  end

  assign pending_valid = stage_read || stage_wait || stage_merge;
  assign pending_close = held_close;
  assign pending_region = held_region;
  assign ev_fp_write = result_written;
  assign ev_conf_inval = result_cleared;

  // snoop clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= snoop_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_grant) begin
      clear_region <= snoop_region;
    end
  end

endmodule
