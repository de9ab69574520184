module frp_clocking (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  input  logic scan_en,
  output logic axi_clk,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic axi_phase
);

  logic axi_reset_seen_n;
  logic joint_reset;
  logic joint_reset_q;
  logic joint_reset_start;
  logic tick;
  logic tick_next;

  // reset inputs on the core clock
  always_ff @(posedge clk) begin
    core_rst_n <= rst_core_n;
    axi_reset_seen_n <= rst_axi_n;
    joint_reset_q <= joint_reset;
  end

  assign joint_reset = !core_rst_n && !axi_reset_seen_n;
  assign joint_reset_start = joint_reset && !joint_reset_q;

  // divide by two
  // The first cycle of a joint reset forces the next AXI edge two core edges away. This gives the divider a
  // known phase in four-state simulation and can only lengthen the AXI cycle in progress.
  assign tick_next = !tick && !joint_reset_start;

  always_ff @(posedge clk) begin
    tick <= tick_next;
    axi_phase <= tick_next;
  end

  frp_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // axi reset on the axi clock
  always_ff @(posedge axi_clk) begin
    axi_rst_n <= rst_axi_n;
  end

endmodule
