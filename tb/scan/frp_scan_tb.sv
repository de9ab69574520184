`timescale 1ns/1ps

module frp_scan_tb;

  `include "chains.svh"

  logic        clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_axi_n = 1'b1;
  logic        fetch_req_valid = 1'b0;
  logic [47:0] fetch_req_addr = '0;
  logic        fetch_ready;
  logic        fetch_pred_valid;
  logic        fetch_pred_hit;
  logic [4:0]  fetch_pred_offset;
  logic [2:0]  fetch_pred_type;
  logic [47:0] fetch_pred_target;
  logic        fetch_pred_replayed;
  logic        retire_valid = 1'b0;
  logic [47:0] retire_pc = '0;
  logic [47:0] retire_target = '0;
  logic [2:0]  retire_type = '0;
  logic        retire_mispredict = 1'b0;
  logic        retire_replayed = 1'b0;
  logic        retire_ready;
  logic        snoop_valid = 1'b0;
  logic [35:0] snoop_region = '0;
  logic        snoop_ready;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        axi_phase;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  frp dut (.*);

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  int longest;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [31:0] pattern [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      pattern[chain] = 32'h1 + chain * 32'h9e37_79b9;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    cycles = 2 * longest + 4;
    sent = new[cycles + 1];

    // bit k enters before edge k and leaves a chain of n flops after edge k + n - 1
    for (int k = 1; k <= cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
        sent[k][chain] = pattern[chain][0];
      end
      scan_in = sent[k];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[k - CHAIN_LENGTH[chain] + 1][chain] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: FAIL at shift %0d, scan_out %b, expected %b", chain, k, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong%s", chain, CHAIN_LENGTH[chain], checked[chain],
               errors[chain], errors[chain] ? " FAIL" : "");
    end
    if (errors.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
