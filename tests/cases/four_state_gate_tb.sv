`timescale 1ns/1ps

module frp_four_state_tb;

  logic clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic scan_en = 1'b0;
  logic start = 1'b0;
  logic ready;
  logic done;
  int   unknown = 0;

  frp dut (.*);

  always #0.625 clk = ~clk;

  initial begin
    if ($test$plusargs("resets_high_first")) begin
      rst_core_n = 1'b1;
      rst_axi_n = 1'b1;
      repeat (2) @(negedge clk);
      rst_core_n = 1'b0;
      rst_axi_n = 1'b0;
    end
    repeat (8) @(negedge clk);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    for (int cycle = 0; cycle < 40; cycle++) begin
      start = cycle % 16 == 3;
      @(negedge clk);
      if ($isunknown({ready, done})) begin
        unknown++;
        $display("cycle %0d: FAIL unknown output: ready %b done %b", cycle, ready, done);
      end
    end
    $display("FOUR-STATE %s", unknown ? "FAIL" : "PASS");
    $finish;
  end

endmodule
