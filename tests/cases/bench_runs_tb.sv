`timescale 1ns/1ps

module bench_runs_tb;

  logic  clk;
  logic  rst_n;
  logic  start;
  logic  ready;
  logic  done;
  string test_name;

  frp dut (
    .clk        (clk),
    .rst_core_n (rst_n),
    .rst_axi_n  (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .ready      (ready),
    .done       (done)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // a run named pass sees the design answer, any other run fails
  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    start = 1'b1;
    repeat (4) @(posedge clk);
    if (test_name == "pass" && ready === 1'b1 && done === 1'b1)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: run %s, ready %b done %b", test_name, ready, done);
    $finish;
  end

endmodule
