module frp_snoop (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              snoop_valid,
  input  logic [35:0]       snoop_region,
  output logic              snoop_ready,

  input  logic [6:0]        accepted_next,
  input  logic [6:0]        consumed_count,

  output logic              clear_request,
  output logic [35:0]       clear_request_region,
  input  logic              clear_grant,

  output logic [3:0]        poison_valid,
  output logic [3:0][35:0]  poison_region
);

  // table, oldest entry first
  logic [3:0]       entry_valid;
  logic [3:0][35:0] entry_region;
  logic [3:0][6:0]  entry_marker;
  logic [3:0]       entry_done;
  logic [3:0]       caught_up;
  logic             accept;

  assign snoop_ready = !entry_valid[3] && rst_n;
  assign accept = snoop_valid && snoop_ready;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      caught_up[k] = entry_done[k] || entry_marker[k] == consumed_count;
    end
  end

  assign clear_request = entry_valid[0] && caught_up[0];
  assign clear_request_region = entry_region[0];
  assign poison_valid = entry_valid;
  assign poison_region = entry_region;

  // shift out at the grant, append at the first free entry
  logic [3:0]       shifted_valid;
  logic [3:0][35:0] shifted_region;
  logic [3:0][6:0]  shifted_marker;
  logic [3:0]       shifted_done;
  logic [3:0]       append;

  always_comb begin
    if (clear_grant) begin
      shifted_valid = {1'b0, entry_valid[3:1]};
      shifted_region = {36'd0, entry_region[3:1]};
      shifted_marker = {7'd0, entry_marker[3:1]};
      shifted_done = {1'b0, caught_up[3:1]};
    end else begin
      shifted_valid = entry_valid;
      shifted_region = entry_region;
      shifted_marker = entry_marker;
      shifted_done = caught_up;
    end
    append[0] = accept && !shifted_valid[0];
    for (int k = 1; k < 4; k++) begin
      append[k] = accept && !shifted_valid[k] && shifted_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_done <= '0;
    end else begin
      entry_valid <= shifted_valid | append;
      entry_done <= shifted_done & ~append;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      entry_region[k] <= append[k] ? snoop_region : shifted_region[k];
      entry_marker[k] <= append[k] ? accepted_next : shifted_marker[k];
    end
  end

endmodule
