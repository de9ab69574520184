module frp_lookup (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init_busy,

  input  logic                  fetch_req_valid,
  input  logic [47:0]           fetch_req_addr,
  output logic                  fetch_ready,
  output logic                  fetch_pred_valid,
  output logic                  fetch_pred_hit,
  output logic [4:0]            fetch_pred_offset,
  output logic [2:0]            fetch_pred_type,
  output logic [47:0]           fetch_pred_target,
  output logic                  fetch_pred_replayed,

  output logic                  btb_read,
  output logic                  lookup_valid,
  output logic [47:0]           lookup_addr,

  input  logic [1:0][3:0][63:0] way_data,
  input  logic                  candidate_valid,
  input  logic [4:0]            candidate_offset,
  input  logic [2:0]            candidate_type,
  input  logic [47:0]           candidate_target,

  output logic                  ev_lookup,
  output logic                  ev_btb_hit,
  output logic                  ev_replay_hit
);

  // request acceptance
  assign fetch_ready = rst_n && !init_busy;
  assign btb_read = fetch_req_valid && fetch_ready;

  // l0 input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= btb_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_req_valid) begin
      lookup_addr <= fetch_req_addr;
    end
  end

  assign ev_lookup = lookup_valid;

  // cycles 1 and 2, macro read and capture
  logic        l1_valid;
  logic [9:0]  l1_high;
  logic [15:0] l1_tag;
  logic        l1_bank;
  logic [4:0]  l1_offset;
  logic        l2_valid;
  logic [9:0]  l2_high;
  logic [15:0] l2_tag;
  logic        l2_bank;
  logic [4:0]  l2_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      l1_valid <= lookup_valid;
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      l1_high <= lookup_addr[47:38];
      l1_tag <= lookup_addr[29:14];
      l1_bank <= lookup_addr[5];
      l1_offset <= lookup_addr[4:0];
    end
    if (l1_valid) begin
      l2_high <= l1_high;
      l2_tag <= l1_tag;
      l2_bank <= l1_bank;
      l2_offset <= l1_offset;
    end
  end

  // cycle 3, way compare
  logic [3:0][63:0] ways;
  logic [4:0]       hit;
  logic [4:0][4:0]  offset;

  assign ways = way_data[l2_bank];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      offset[w] = ways[w][59:55];
      hit[w] = l2_valid && ways[w][63] && ways[w][54:39] == l2_tag && offset[w] >= l2_offset;
    end
    offset[4] = candidate_offset;
    hit[4] = l2_valid && candidate_valid;
  end

  // first branch, ways before the buffer candidate at equal offsets
  logic [4:0][4:0] offset_not_above;
  logic [4:0][4:0] beaten_by;
  logic [4:0]      chosen;

  always_comb begin
    offset_not_above = '0;
    for (int a = 0; a < 5; a++) begin
      for (int b = a + 1; b < 5; b++) begin
        offset_not_above[a][b] = offset[a] <= offset[b];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        if (b < a) begin
          beaten_by[a][b] = hit[b] && offset_not_above[b][a];
        end else if (b > a) begin
          beaten_by[a][b] = hit[b] && !offset_not_above[a][b];
        end else begin
          beaten_by[a][b] = 1'b0;
        end
      end
      chosen[a] = hit[a] && !(|beaten_by[a]);
    end
  end

  // merge
  logic        btb_hit;
  logic        buffer_hit;
  logic [4:0]  merged_offset;
  logic [2:0]  merged_type;
  logic [47:0] merged_target;
  logic        merged_replayed;

  assign btb_hit = |chosen[3:0];
  assign buffer_hit = chosen[4];

  always_comb begin
    merged_offset = {5{buffer_hit}} & candidate_offset;
    merged_type = {3{buffer_hit}} & candidate_type;
    merged_target = {48{buffer_hit}} & candidate_target;
    merged_replayed = buffer_hit;
    for (int w = 0; w < 4; w++) begin
      merged_offset = merged_offset | ({5{chosen[w]}} & offset[w]);
      merged_type = merged_type | ({3{chosen[w]}} & ways[w][62:60]);
      merged_target[37:0] = merged_target[37:0] | ({38{chosen[w]}} & ways[w][37:0]);
      merged_replayed = merged_replayed | (chosen[w] && ways[w][38]);
    end
    merged_target[47:38] = merged_target[47:38] | ({10{btb_hit}} & l2_high);
  end

  // l3 and the l4 output register
  logic        l3_valid;
  logic        l3_btb_hit;
  logic        l3_buffer_hit;
  logic [4:0]  l3_offset;
  logic [2:0]  l3_type;
  logic [47:0] l3_target;
  logic        l3_replayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
      l3_btb_hit <= 1'b0;
      l3_buffer_hit <= 1'b0;
      l3_offset <= '0;
      l3_type <= '0;
      l3_target <= '0;
      l3_replayed <= 1'b0;
      fetch_pred_valid <= 1'b0;
      fetch_pred_hit <= 1'b0;
      fetch_pred_offset <= '0;
      fetch_pred_type <= '0;
      fetch_pred_target <= '0;
      fetch_pred_replayed <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
      l3_btb_hit <= btb_hit;
      l3_buffer_hit <= buffer_hit;
      l3_offset <= merged_offset;
      l3_type <= merged_type;
      l3_target <= merged_target;
      l3_replayed <= merged_replayed;
      fetch_pred_valid <= l3_valid;
      fetch_pred_hit <= l3_btb_hit || l3_buffer_hit;
      fetch_pred_offset <= l3_offset;
      fetch_pred_type <= l3_type;
      fetch_pred_target <= l3_target;
      fetch_pred_replayed <= l3_replayed;
    end
  end

  assign ev_btb_hit = l3_btb_hit;
  assign ev_replay_hit = l3_buffer_hit;

endmodule
