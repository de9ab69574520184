module frp_replay (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ctrl_replay,
  input  logic               store_init_busy,
  input  logic               sweep_busy,
  input  logic               epoch_change,
  input  logic [3:0]         epoch,

  input  logic               lookup_valid,
  input  logic [35:0]        lookup_region,

  output logic               replay_request,
  output logic [8:0]         replay_index,
  input  logic               replay_grant,
  input  logic [31:0]        read_tag,
  input  logic [255:0]       read_slots,

  input  logic               clear_valid,
  input  logic [35:0]        clear_region,
  input  logic               written_valid,
  input  logic [35:0]        written_region,

  output logic [1:0]         insert_valid,
  output logic [1:0][47:0]   insert_pc,
  output logic [1:0][47:0]   insert_target,
  output logic [1:0][2:0]    insert_type,

  output logic               ev_region_entry,
  output logic               ev_fp_replay
);

  // region entry
  logic        seen_lookup;
  logic [35:0] last_region;
  logic [35:0] entry_region;
  logic        region_entry;

  assign entry_region = lookup_region;
  assign region_entry = lookup_valid && (!seen_lookup || entry_region != last_region);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_lookup <= 1'b0;
      ev_region_entry <= 1'b0;
    end else begin
      seen_lookup <= seen_lookup || lookup_valid;
      ev_region_entry <= region_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      last_region <= entry_region;
    end
  end

  // recent-replay list
  logic [3:0]        recent_valid;
  logic [3:0][35:0]  recent_region;
  logic [3:0]        recent_drop;
  logic              listed;

  always_comb begin
    listed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      recent_drop[k] = (clear_valid && recent_region[k] == clear_region)
                       || (written_valid && recent_region[k] == written_region);
      listed = listed | (recent_valid[k] && !recent_drop[k] && recent_region[k] == entry_region);
    end
  end

  logic [35:0] replay_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else if (epoch_change) begin
      recent_valid <= '0;
    end else if (replay_grant) begin
      recent_valid <= {recent_valid[2:0] & ~recent_drop[2:0], 1'b1};
    end else begin
      recent_valid <= recent_valid & ~recent_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_grant) begin
      recent_region <= {recent_region[2:0], replay_region};
    end
  end

  // request and read
  logic       start;
  logic       cancel;
  logic [2:0] reading;

  assign start = region_entry && ctrl_replay && !store_init_busy && !sweep_busy && !epoch_change && !listed;
  assign cancel = region_entry || epoch_change || (clear_valid && clear_region == replay_region);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_request <= 1'b0;
      reading <= '0;
    end else begin
      replay_request <= start || (replay_request && !replay_grant && !cancel);
      reading <= {reading[1:0], replay_request && replay_grant} & ~{3{cancel}};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      replay_region <= entry_region;
    end
  end

  assign replay_index = replay_region[8:0];

  // tag check and transport
  logic         tag_match;
  logic         pass;
  logic         unpacking;
  logic [1:0]   pair;
  logic [255:0] frame;

  assign tag_match = read_tag[31] && read_tag[26:0] == replay_region[35:9] && read_tag[30:27] == epoch;
  assign pass = reading[2] && tag_match && !cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpacking <= 1'b0;
      pair <= '0;
      ev_fp_replay <= 1'b0;
    end else begin
      unpacking <= pass || (unpacking && pair != 2'd3 && !cancel);
      pair <= pass ? 2'd0 : pair + 2'd1;
      ev_fp_replay <= pass;
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      frame <= read_slots;
    end
  end

  // decompress two slots a cycle
  logic [1:0][31:0] slot;
  logic [1:0][47:0] slot_pc;
  logic [1:0][47:0] slot_target;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot[s] = frame[64*pair+32*s +: 32];
      slot_pc[s] = {replay_region, slot[s][31:20]};
      if (slot[s][16]) begin
        slot_target[s] = slot_pc[s] + {{32{slot[s][15]}}, slot[s][15:0]};
      end else begin
        slot_target[s] = {replay_region, slot[s][11:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        insert_valid[s] <= unpacking && !cancel && slot[s][19:17] != 3'd0;
      end
    end
  end

  // insert registers, one region for both entries
  logic [35:0]      insert_region;
  logic [1:0][11:0] insert_offset;

  always_ff @(posedge clk) begin
    if (unpacking) begin
      insert_region <= replay_region;
      insert_offset <= {slot[1][31:20], slot[0][31:20]};
      insert_target <= slot_target;
      insert_type <= {slot[1][19:17], slot[0][19:17]};
    end
  end

  assign insert_pc[0] = {insert_region, insert_offset[0]};
  assign insert_pc[1] = {insert_region, insert_offset[1]};

endmodule
