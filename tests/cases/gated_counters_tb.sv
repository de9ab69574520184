`timescale 1ns/1ps

module gated_counters_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              clear = 1'b0;
  logic [12:0]       events = '0;
  logic [12:0][31:0] values;
  logic [12:0][31:0] expected;
  int                cycle = 0;
  int                errors = 0;

  always #0.625 clk = !clk;

  frp_counters dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .events  (events),
    .values  (values)
  );

  // counters as an ungated register loads them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 13; i++) begin
      if (!rst_n || clear) begin
        expected[i] <= '0;
      end else if (events[i]) begin
        expected[i] <= expected[i] + 32'd1;
      end
    end
  end

  // compare in the low phase, after both have settled
  always @(negedge clk) begin
    if (rst_n || cycle > 2) begin
      for (int i = 0; i < 13; i++) begin
        if (values[i] !== expected[i]) begin
          errors++;
          if (errors <= 5) begin
            $error("cycle %0d: counter %0d is %0d, expected %0d", cycle, i, values[i], expected[i]);
          end
        end
      end
    end
  end

  // inputs change just after an edge, as a register drives them
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic expect_value(input int index, input int value, input string label);
    if (values[index] !== 32'(value)) begin
      errors++;
      $error("%s: counter %0d is %0d, expected %0d", label, index, values[index], value);
    end
  endtask

  initial begin
    step(4);
    rst_n = 1'b1;
    step();

    // single-cycle enables
    events[3] = 1'b1;
    step();
    events[3] = 1'b0;
    step(3);
    expect_value(3, 1, "one-cycle event");
    events[5] = 1'b1;
    step(2);
    events[5] = 1'b0;
    events[6] = 1'b1;
    step();
    events[6] = 1'b0;
    step();
    expect_value(5, 2, "two-cycle event");
    expect_value(6, 1, "event right after another gate closed");
    clear = 1'b1;
    events[7] = 1'b1;
    step();
    clear = 1'b0;
    events[7] = 1'b0;
    step();
    expect_value(7, 0, "event with a clear");
    expect_value(3, 0, "one-cycle clear");

    // core reset in mid-count, with no event while it lasts
    events = '1;
    step(5);
    events = '0;
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    for (int i = 0; i < 13; i++) begin
      expect_value(i, 0, "after the reset");
    end

    // an event in the first cycle after the reset
    events[0] = 1'b1;
    step();
    events[0] = 1'b0;
    step();
    expect_value(0, 1, "event in the first cycle after the reset");

    // a reset of one cycle with every event held high
    events = '1;
    step(3);
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    step();
    events = '0;
    step();
    expect_value(12, 1, "after a one-cycle reset under events");

    // random traffic with short resets
    for (int n = 0; n < 2000; n++) begin
      events = 13'($urandom);
      events &= 13'($urandom);
      clear = ($urandom % 50) == 0;
      rst_n = ($urandom % 100) != 0;
      step();
    end
    rst_n = 1'b1;
    clear = 1'b0;
    events = '0;
    step(2);

    if (errors == 0) begin
      $display("GATED COUNTERS PASS");
    end else begin
      $error("GATED COUNTERS FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
