`timescale 1ns/1ps

module gated_axi_reset_tb;

  logic              clk = 1'b0;
  logic              rst_core_n = 1'b0;
  logic              rst_axi_n = 1'b0;
  logic              scan_en = 1'b0;

  logic              axi_clk;
  logic              core_rst_n;
  logic              axi_rst_n;
  logic              axi_phase;

  logic              awvalid = 1'b0;
  logic              awready;
  logic [11:0]       awaddr = '0;
  logic              wvalid = 1'b0;
  logic              wready;
  logic [31:0]       wdata = '0;
  logic [3:0]        wstrb = '0;
  logic              bvalid;
  logic [1:0]        bresp;
  logic              arvalid = 1'b0;
  logic              arready;
  logic [11:0]       araddr = '0;
  logic              rvalid;
  logic [31:0]       rdata;
  logic [1:0]        rresp;

  logic              ctrl_capture;
  logic              ctrl_replay;
  logic [1:0]        ctrl_threshold;
  logic [3:0]        ctrl_epoch;
  logic              counter_clear;

  int                errors = 0;
  int                resets_checked = 0;

  always #0.625 clk = !clk;

  frp_clocking u_clocking (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_axi_n  (rst_axi_n),
    .scan_en    (scan_en),
    .axi_clk    (axi_clk),
    .core_rst_n (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .axi_phase  (axi_phase)
  );

  frp_axi_regs u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_awprot   (3'd0),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_arprot   (3'd0),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .ctrl_capture   (ctrl_capture),
    .ctrl_replay    (ctrl_replay),
    .ctrl_threshold (ctrl_threshold),
    .ctrl_epoch     (ctrl_epoch),
    .counter_clear  (counter_clear),
    .status_init    (1'b0),
    .status_sweep   (1'b0),
    .counter_values ('0)
  );

  // handshakes seen at each AXI edge
  logic        aw_fire = 1'b0;
  logic        w_fire = 1'b0;
  logic        b_fire = 1'b0;
  logic        ar_fire = 1'b0;
  logic        r_fire = 1'b0;
  logic [31:0] r_data;

  always @(posedge axi_clk) begin
    aw_fire <= awvalid && awready;
    w_fire <= wvalid && wready;
    b_fire <= bvalid;
    ar_fire <= arvalid && arready;
    r_fire <= rvalid;
    r_data <= rdata;
  end

  // The registers must hold their reset values in the cycle in which the registered AXI reset rises, whatever
  // they held before and however few AXI edges the reset lasted.
  logic axi_reset_before = 1'b0;

  always @(negedge clk) begin
    if (axi_rst_n === 1'b1 && axi_reset_before) begin
      resets_checked++;
      if ({ctrl_threshold, ctrl_replay, ctrl_capture} !== 4'd0 || ctrl_epoch !== 4'd0) begin
        errors++;
        $error("%0t ps: CTRL %h and EPOCH %h when the AXI reset ends, expected 0 and 0", $time,
               {ctrl_threshold, ctrl_replay, ctrl_capture}, ctrl_epoch);
      end
    end
    axi_reset_before = axi_rst_n !== 1'b1;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic axi_edge();
    @(posedge axi_clk);
    #0.1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [3:0] value, input string label);
    int waited = 0;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = {28'd0, value};
    wstrb = 4'h1;
    while ((awvalid || wvalid) && waited < 40) begin
      axi_edge();
      waited++;
      if (aw_fire) awvalid = 1'b0;
      if (w_fire) wvalid = 1'b0;
    end
    while (!b_fire && waited < 40) begin
      axi_edge();
      waited++;
    end
    if (waited >= 40) begin
      errors++;
      $error("%s: write to %h not answered", label, address);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [3:0] value, input string label);
    int waited = 0;
    arvalid = 1'b1;
    araddr = address;
    while (arvalid && waited < 40) begin
      axi_edge();
      waited++;
      if (ar_fire) arvalid = 1'b0;
    end
    while (!r_fire && waited < 40) begin
      axi_edge();
      waited++;
    end
    if (waited >= 40 || r_data !== {28'd0, value}) begin
      errors++;
      $error("%s: read of %h gave %h, expected %h", label, address, r_data, value);
    end
  endtask

  task automatic expect_registers(input logic [3:0] control, input logic [3:0] epoch, input string label);
    if ({ctrl_threshold, ctrl_replay, ctrl_capture} !== control || ctrl_epoch !== epoch) begin
      errors++;
      $error("%s: CTRL %h and EPOCH %h, expected %h and %h", label, {ctrl_threshold, ctrl_replay, ctrl_capture},
             ctrl_epoch, control, epoch);
    end
  endtask

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] EPOCH = 12'h004;

  initial begin
    // joint reset from power-up, and a write offered in the first cycle after it
    core_cycles(8);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    axi_write(CTRL, 4'hf, "first write after the power-up reset");
    axi_write(EPOCH, 4'h9, "epoch write");
    expect_registers(4'hf, 4'h9, "after the first writes");
    axi_read(CTRL, 4'hf, "read after the first writes");

    // joint reset in mid-traffic, both inputs together
    awvalid = 1'b1;
    awaddr = CTRL;
    wvalid = 1'b1;
    wdata = 32'h5;
    wstrb = 4'h1;
    core_cycles(1);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    core_cycles(6);
    awvalid = 1'b0;
    wvalid = 1'b0;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    axi_write(CTRL, 4'h6, "write in the first cycle after a joint reset");
    expect_registers(4'h6, 4'h0, "after the joint reset and one write");
    axi_read(EPOCH, 4'h0, "EPOCH read after the joint reset");

    // AXI reset alone
    axi_write(EPOCH, 4'h3, "epoch write");
    rst_axi_n = 1'b0;
    core_cycles(5);
    rst_axi_n = 1'b1;
    axi_read(CTRL, 4'h0, "CTRL read in the first cycle after an AXI reset");
    axi_write(CTRL, 4'ha, "write after the AXI reset");
    expect_registers(4'ha, 4'h0, "after the AXI reset and one write");

    // core reset alone keeps the AXI registers
    rst_core_n = 1'b0;
    core_cycles(5);
    rst_core_n = 1'b1;
    core_cycles(1);
    expect_registers(4'ha, 4'h0, "after a core reset alone");
    axi_write(EPOCH, 4'h7, "write after the core reset");
    expect_registers(4'ha, 4'h7, "after the core reset and one write");

    // joint reset that ends with the core reset released first
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    core_cycles(5);
    rst_core_n = 1'b1;
    core_cycles(3);
    rst_axi_n = 1'b1;
    axi_write(CTRL, 4'h1, "write after a joint reset released core first");
    expect_registers(4'h1, 4'h0, "after a joint reset released core first");

    // joint reset that ends with the AXI reset released first
    axi_write(EPOCH, 4'h2, "epoch write");
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    core_cycles(5);
    rst_axi_n = 1'b1;
    core_cycles(3);
    rst_core_n = 1'b1;
    axi_write(CTRL, 4'h4, "write after a joint reset released AXI first");
    expect_registers(4'h4, 4'h0, "after a joint reset released AXI first");

    core_cycles(4);
    if (resets_checked != 5) begin
      errors++;
      $error("the end of the AXI reset was seen %0d times, expected 5", resets_checked);
    end
    if (errors == 0) begin
      $display("GATED AXI RESET PASS");
    end else begin
      $error("GATED AXI RESET FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
