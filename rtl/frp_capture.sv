module frp_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ctrl_capture,
  input  logic               init_busy,

  input  logic               head_valid,
  input  logic [47:0]        head_pc,
  input  logic [47:0]        head_target,
  input  logic [2:0]         head_type,
  input  logic               head_mispredict,
  input  logic               head_replayed,
  output logic               head_pop,
  input  logic [6:0]         accepted_next,
  input  logic [6:0]         consumed_count,

  input  logic [3:0]         poison_valid,
  input  logic [3:0][35:0]   poison_region,
  input  logic               clear_valid,
  input  logic [35:0]        clear_region,
  input  logic               epoch_change,

  output logic               op_valid,
  output logic               op_close,
  output logic [35:0]        op_region,
  output logic [255:0]       op_slots,
  input  logic               op_grant,
  input  logic               pending_valid,
  input  logic               pending_close,
  input  logic [35:0]        pending_region,

  input  logic               result_close,
  input  logic               result_replaced,
  input  logic               result_cleared,
  input  logic [35:0]        result_region,
  input  logic [255:0]       result_slots,

  output logic               resolve_valid,
  output logic [47:0]        resolve_pc,
  output logic [47:0]        resolve_target,
  output logic [2:0]         resolve_type,
  input  logic               resolve_ready,

  output logic               ev_dropped,
  output logic               ev_resolve_drop
);

  logic [35:0] region;
  logic        known;

  assign region = head_pc[47:12];
  assign known = head_type != 3'd0 && head_type != 3'd7;

  // open footprint
  logic             open_valid;
  logic [35:0]      open_region;
  logic [7:0][31:0] open_slots;
  logic [3:0]       open_count;

  // poison by pending snoops and by an epoch change
  logic       snooped;
  logic       open_snooped;
  logic       epoch_hold;
  logic [6:0] epoch_marker;
  logic       epoch_blocked;

  always_comb begin
    snooped = 1'b0;
    open_snooped = 1'b0;
    for (int k = 0; k < 4; k++) begin
      snooped = snooped | (poison_valid[k] && poison_region[k] == region);
      open_snooped = open_snooped | (poison_valid[k] && poison_region[k] == open_region);
    end
  end

  assign epoch_blocked = epoch_hold && consumed_count != epoch_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_hold <= 1'b0;
    end else begin
      epoch_hold <= epoch_change || epoch_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_change) begin
      epoch_marker <= accepted_next;
    end
  end

  // record actions
  logic capture_on;
  logic decrement;

  assign capture_on = known && ctrl_capture && !snooped && !epoch_blocked;
  assign decrement = capture_on && head_mispredict && head_replayed;

  // slot form
  logic        local_target;
  logic [47:0] delta;
  logic        short_delta;
  logic        fits;
  logic [31:0] new_slot;

  assign local_target = head_target[47:12] == region;
  assign delta = head_target - head_pc;
  assign short_delta = delta[47:15] == '0 || delta[47:15] == '1;
  assign fits = local_target || short_delta;
  assign new_slot = {head_pc[11:0], head_type, !local_target, local_target ? {4'd0, head_target[11:0]} : delta[15:0]};

  logic same_region;
  logic present;
  logic closing;

  assign same_region = open_valid && open_region == region;

  always_comb begin
    present = 1'b0;
    for (int k = 0; k < 8; k++) begin
      present = present | (open_count > 4'(k) && open_slots[k][31:20] == head_pc[11:0]);
    end
  end

  assign closing = capture_on && open_valid && !same_region && open_count != 4'd0 && !open_snooped;

  // store operation queue
  logic [1:0]        queue_valid;
  logic [1:0]        queue_close;
  logic [1:0][35:0]  queue_region;
  logic [1:0][255:0] queue_slots;

  assign head_pop = head_valid && !init_busy && (queue_valid == 2'b00
                                                 || (!queue_valid[1] && !(decrement && closing))
                                                 || (!decrement && !closing));

  // close filter
  logic [3:0]             filter_valid;
  logic [3:0][35:0]       filter_region;
  logic [3:0][7:0][11:0]  filter_offset;
  logic [3:0][7:0]        filter_used;
  logic [1:0]             filter_pointer;

  logic [3:0]        filter_hit;
  logic [7:0][11:0]  hit_offset;
  logic [7:0]        hit_used;
  logic [7:0]        known_offset;
  logic              covered;
  logic              skip;

  always_comb begin
    hit_offset = '0;
    hit_used = '0;
    for (int e = 0; e < 4; e++) begin
      filter_hit[e] = filter_valid[e] && filter_region[e] == open_region;
      hit_offset = hit_offset | ({96{filter_hit[e]}} & filter_offset[e]);
      hit_used = hit_used | ({8{filter_hit[e]}} & filter_used[e]);
    end
    for (int j = 0; j < 8; j++) begin
      known_offset[j] = open_count <= 4'(j);
      for (int k = 0; k < 8; k++) begin
        known_offset[j] = known_offset[j] | (hit_used[k] && hit_offset[k] == open_slots[j][31:20]);
      end
    end
  end

  // An earlier operation on the same index can still replace or clear the footprint that the filter
  // describes, so the filter is not trusted while one is queued or in flight. A close of the same
  // region only adds offsets and does not count.
  logic [2:0] hazard;
  logic       removing;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      hazard[q] = queue_valid[q] && queue_region[q][8:0] == open_region[8:0]
                  && !(queue_close[q] && queue_region[q] == open_region);
    end
    hazard[2] = pending_valid && pending_region[8:0] == open_region[8:0]
                && !(pending_close && pending_region == open_region);
  end

  assign covered = |filter_hit && (&hit_used || &known_offset);
  assign skip = covered && !removing && hazard == 3'b000;

  logic push_decrement;
  logic push_close;

  assign push_decrement = head_pop && decrement;
  assign push_close = head_pop && closing && !skip;

  // queue update
  logic [1:0]   keep;
  logic         push_any;
  logic [35:0]  push_region;

  assign keep[0] = queue_valid[0] && !op_grant && !(clear_valid && queue_region[0] == clear_region);
  assign keep[1] = queue_valid[1] && !(clear_valid && queue_region[1] == clear_region);
  assign push_any = push_decrement || push_close;
  assign push_region = push_decrement ? region : open_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (epoch_change) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= |keep || push_any;
      queue_valid[1] <= &keep || (|keep && push_any) || (push_decrement && push_close);
    end
  end

  always_ff @(posedge clk) begin
    if (|keep) begin
      queue_close[0] <= keep[0] ? queue_close[0] : queue_close[1];
      queue_region[0] <= keep[0] ? queue_region[0] : queue_region[1];
      queue_slots[0] <= keep[0] ? queue_slots[0] : queue_slots[1];
    end else begin
      queue_close[0] <= !push_decrement;
      queue_region[0] <= push_region;
      queue_slots[0] <= open_slots;
    end
    if (!(&keep)) begin
      queue_close[1] <= |keep ? !push_decrement : 1'b1;
      queue_region[1] <= |keep ? push_region : open_region;
      queue_slots[1] <= open_slots;
    end
  end

  assign op_valid = queue_valid[0];
  assign op_close = queue_close[0];
  assign op_region = queue_region[0];
  assign op_slots = queue_slots[0];

  // builder
  logic start_open;
  logic add_slot;

  assign start_open = head_pop && capture_on && !same_region;
  assign add_slot = head_pop && capture_on && same_region && fits && !present && !open_count[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (epoch_change) begin
      open_valid <= 1'b0;
    end else if (start_open) begin
      open_valid <= 1'b1;
    end else if (open_snooped) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_open) begin
      open_region <= region;
      open_count <= {3'd0, fits};
      open_slots <= {224'd0, fits ? new_slot : 32'd0};
    end else if (add_slot) begin
      open_count <= open_count + 4'd1;
      open_slots[open_count[2:0]] <= new_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_dropped <= 1'b0;
    end else begin
      ev_dropped <= head_pop && capture_on && !fits;
    end
  end

  // filter update
  logic [7:0][11:0] result_offset;
  logic [7:0]       result_used;
  logic [3:0]       result_match;
  logic [3:0]       allocate;
  logic [3:0]       refresh;
  logic [3:0][8:0]  index_after;
  logic [3:0]       removed;

  assign removing = |(filter_hit & removed);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      result_offset[k] = result_slots[32*k+20 +: 12];
      result_used[k] = result_slots[32*k+17 +: 3] != 3'd0;
    end
    for (int e = 0; e < 4; e++) begin
      result_match[e] = filter_valid[e] && filter_region[e] == result_region;
    end
    for (int e = 0; e < 4; e++) begin
      allocate[e] = result_close && !(|result_match) && filter_pointer == 2'(e);
      refresh[e] = result_close && (result_match[e] || allocate[e]);
      index_after[e] = allocate[e] ? result_region[8:0] : filter_region[e][8:0];
      removed[e] = (clear_valid && index_after[e] == clear_region[8:0])
                   || (result_cleared && index_after[e] == result_region[8:0])
                   || (result_close && result_replaced && !refresh[e] && index_after[e] == result_region[8:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= '0;
      filter_pointer <= '0;
    end else if (epoch_change) begin
      filter_valid <= '0;
    end else begin
      filter_valid <= (filter_valid | allocate) & ~removed;
      filter_pointer <= filter_pointer + {1'b0, |allocate};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (allocate[e]) begin
        filter_region[e] <= result_region;
      end
      if (refresh[e]) begin
        filter_offset[e] <= result_offset;
        filter_used[e] <= result_used;
      end
    end
  end

  // resolve updates
  logic resolve;

  assign resolve = head_pop && known && head_mispredict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= resolve;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve) begin
      resolve_pc <= head_pc;
      resolve_target <= head_target;
      resolve_type <= head_type;
    end
  end

  assign ev_resolve_drop = resolve_valid && !resolve_ready;

endmodule
