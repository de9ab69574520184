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

  logic       core_reset_seen_n;
  logic       axi_reset_seen_n;
  logic       joint_reset;
  logic       axi_hold;
  logic       tick;
  logic       tick_next;

  // reset inputs on the core clock
  always_ff @(posedge clk) begin
    core_reset_seen_n <= rst_core_n;
    axi_reset_seen_n <= rst_axi_n;
  end

  assign joint_reset = !core_reset_seen_n && !axi_reset_seen_n;

  // divide by two
  // A joint reset stops the AXI clock. Its registers then depend only on the reset inputs, so the divider
  // restarts from a known phase, and the AXI cycle in progress can only lengthen.
  assign tick_next = !tick && !joint_reset;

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

  // hold both resets for the first axi edge after a joint reset
  always_ff @(posedge clk) begin
    if (joint_reset) begin
      axi_hold <= 1'b1;
    end else if (tick) begin
      axi_hold <= 1'b0;
    end
  end

  // internal resets
  // The AXI reset is a core-clock register loaded only at AXI edges, or during a joint reset when no AXI edge
  // follows, so the AXI ports are held idle from the first cycles of a reset that starts at power-up. The
  // constraints give its paths into the AXI domain two core cycles for that reason.
  always_ff @(posedge clk) begin
    if (tick || joint_reset) begin
      axi_rst_n <= rst_axi_n && !joint_reset && !axi_hold;
    end
  end

  always_ff @(posedge clk) begin
    core_rst_n <= rst_core_n && !axi_hold;
  end

endmodule
