module frp_clocking_rules (
  input logic clk,
  input logic tick,
  input logic axi_rst_n,
  input logic axi_phase
);

  logic past_valid = 1'b0;
  logic past_tick;
  logic past_axi_rst_n;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_tick <= tick;
    past_axi_rst_n <= axi_rst_n;
  end

  // The functional constraints give the registered AXI reset's paths into the AXI domain two core cycles. That
  // holds if it never changes at an edge after which the divider passes the next core edge.
  always_ff @(posedge clk) begin
    if (past_valid && axi_rst_n != past_axi_rst_n) begin
      assert (!tick);
    end
  end

  // axi_phase marks exactly the core cycles that end in an AXI edge
  always_ff @(posedge clk) begin
    if (past_valid) begin
      assert (axi_phase == tick);
    end
  end

  // no AXI cycle is shorter than two core cycles
  always_ff @(posedge clk) begin
    if (past_valid && past_tick) begin
      assert (!tick);
    end
  end

endmodule

bind frp_clocking frp_clocking_rules rules (
  .clk       (clk),
  .tick      (tick),
  .axi_rst_n (axi_rst_n),
  .axi_phase (axi_phase)
);
