module frp_replay_buffer #(
  parameter int REPLAY_ENTRIES = 32
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                search_valid,
  input  logic [47:0]         search_addr,
  output logic                candidate_valid,
  output logic [4:0]          candidate_offset,
  output logic [2:0]          candidate_type,
  output logic [47:0]         candidate_target,

  input  logic [1:0]          insert_valid,
  input  logic [1:0][47:0]    insert_pc,
  input  logic [1:0][47:0]    insert_target,
  input  logic [1:0][2:0]     insert_type,
  input  logic                clear_valid,
  input  logic [35:0]         clear_region,
  input  logic                epoch_change,

  output logic                drain_valid,
  output logic [29:0]         drain_pc,
  output logic [37:0]         drain_target,
  output logic [2:0]          drain_type,
  output logic                drain_far,
  output logic                drain_cleared,
  input  logic                drain_take,
  input  logic                drain_release,
  input  logic                drain_done
);

  logic [REPLAY_ENTRIES-1:0]        entry_valid;
  logic [REPLAY_ENTRIES-1:0][47:0]  entry_pc;
  logic [REPLAY_ENTRIES-1:0][47:0]  entry_target;
  logic [REPLAY_ENTRIES-1:0][2:0]   entry_type;
  logic [REPLAY_ENTRIES-1:0]        held;
  logic [REPLAY_ENTRIES-1:0]        write_pointer;

  function automatic logic [REPLAY_ENTRIES-1:0] rotate(input logic [REPLAY_ENTRIES-1:0] slots);
    return {slots[REPLAY_ENTRIES-2:0], slots[REPLAY_ENTRIES-1]};
  endfunction

  // search copy of the lookup address
  logic [47:0] search_copy;

  always_ff @(posedge clk) begin
    if (search_valid) begin
      search_copy <= search_addr;
    end
  end

  // entry compares
  logic [REPLAY_ENTRIES-1:0] match;
  logic [REPLAY_ENTRIES-1:0][REPLAY_ENTRIES-1:0] offset_not_above;

  always_comb begin
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_pc[i][47:5] == search_copy[47:5] && entry_pc[i][4:0] >= search_copy[4:0];
    end
  end

  // The pairwise offset order depends only on the stored entries. It settles in parallel with the address
  // compare and leaves one wide AND behind the matches.
  always_comb begin
    offset_not_above = '0;
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      for (int j = i + 1; j < REPLAY_ENTRIES; j++) begin
        offset_not_above[i][j] = entry_pc[i][4:0] <= entry_pc[j][4:0];
      end
    end
  end

  // lowest offset, then lowest entry
  logic [REPLAY_ENTRIES-1:0][REPLAY_ENTRIES-1:0] beaten_by;
  logic [REPLAY_ENTRIES-1:0] best;

  always_comb begin
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      for (int j = 0; j < REPLAY_ENTRIES; j++) begin
        if (j < i) begin
          beaten_by[i][j] = match[j] && offset_not_above[j][i];
        end else if (j > i) begin
          beaten_by[i][j] = match[j] && !offset_not_above[i][j];
        end else begin
          beaten_by[i][j] = 1'b0;
        end
      end
      best[i] = match[i] && !(|beaten_by[i]);
    end
  end

  // candidate select
  logic        found;
  logic [4:0]  found_offset;
  logic [2:0]  found_type;
  logic [47:0] found_target;

  always_comb begin
    found = 1'b0;
    found_offset = '0;
    found_type = '0;
    found_target = '0;
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      found = found | best[i];
      found_offset = found_offset | ({5{best[i]}} & entry_pc[i][4:0]);
      found_type = found_type | ({3{best[i]}} & entry_type[i]);
      found_target = found_target | ({48{best[i]}} & entry_target[i]);
    end
  end

  always_ff @(posedge clk) begin
    candidate_valid <= found;
    candidate_offset <= found_offset;
    candidate_type <= found_type;
    candidate_target <= found_target;
  end

  // removal by region
  logic [REPLAY_ENTRIES-1:0] cleared;

  always_comb begin
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      cleared[i] = clear_valid && entry_pc[i][47:12] == clear_region;
    end
  end

  // drained entry
  // The BTB write of a drain lands one edge after the drain ends, so the entry stays searchable for that
  // cycle, to avoid a lookup that finds it in neither place.
  logic [REPLAY_ENTRIES-1:0] leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaving <= '0;
    end else begin
      leaving <= {REPLAY_ENTRIES{drain_done}} & held;
    end
  end

  // drain offer
  logic [REPLAY_ENTRIES-1:0] first_valid;
  logic                      lower_valid;

  always_comb begin
    lower_valid = 1'b0;
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      first_valid[i] = entry_valid[i] && !lower_valid;
      lower_valid = lower_valid | entry_valid[i];
    end
  end

  // An entry is offered only in a cycle without insertion or removal. The entry taken at an edge can then
  // be neither overwritten nor removed at that edge.
  assign drain_valid = |entry_valid && insert_valid == 2'b00 && !clear_valid && !epoch_change && !(|leaving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (drain_release || drain_done) begin
      held <= '0;
    end else if (drain_take) begin
      held <= first_valid;
    end
  end

  // held entry
  logic [47:0] held_pc;
  logic [47:0] held_target;

  always_comb begin
    held_pc = '0;
    held_target = '0;
    drain_type = '0;
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      held_pc = held_pc | ({48{held[i]}} & entry_pc[i]);
      held_target = held_target | ({48{held[i]}} & entry_target[i]);
      drain_type = drain_type | ({3{held[i]}} & entry_type[i]);
    end
  end

  assign drain_pc = held_pc[29:0];
  assign drain_target = held_target[37:0];
  assign drain_far = held_pc[47:38] != held_target[47:38];
  assign drain_cleared = clear_valid && held_pc[47:12] == clear_region;

  // insertion slots
  // A drain holds at most one entry, so the second slot lies at most two places past the pointer.
  logic [1:0]                keep;
  logic [REPLAY_ENTRIES-1:0] pointer_next;
  logic                      held_at_pointer;
  logic                      held_after_pointer;
  logic [REPLAY_ENTRIES-1:0] first_slot;
  logic [REPLAY_ENTRIES-1:0] second_slot;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      keep[k] = insert_valid[k] && !epoch_change && !(clear_valid && insert_pc[k][47:12] == clear_region);
    end
  end

  assign pointer_next = rotate(write_pointer);
  assign held_at_pointer = |(held & write_pointer);
  assign held_after_pointer = |(held & pointer_next);
  assign first_slot = held_at_pointer ? pointer_next : write_pointer;
  assign second_slot = (held_at_pointer || held_after_pointer) ? rotate(pointer_next) : pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= REPLAY_ENTRIES'(1);
    end else if (keep[0] && keep[1]) begin
      write_pointer <= rotate(second_slot);
    end else if (keep[0] || keep[1]) begin
      write_pointer <= rotate(first_slot);
    end
  end

  // entry write
  logic [REPLAY_ENTRIES-1:0] write_zero;
  logic [REPLAY_ENTRIES-1:0] write_one;

  assign write_zero = {REPLAY_ENTRIES{keep[0]}} & first_slot;
  assign write_one = {REPLAY_ENTRIES{keep[1]}} & (keep[0] ? second_slot : first_slot);

  always_ff @(posedge clk) begin
    for (int i = 0; i < REPLAY_ENTRIES; i++) begin
      if (write_zero[i]) begin
        entry_pc[i] <= insert_pc[0];
        entry_target[i] <= insert_target[0];
        entry_type[i] <= insert_type[0];
      end else if (write_one[i]) begin
        entry_pc[i] <= insert_pc[1];
        entry_target[i] <= insert_target[1];
        entry_type[i] <= insert_type[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (epoch_change) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~cleared & ~leaving) | write_zero | write_one;
    end
  end

endmodule
