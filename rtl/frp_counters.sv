module frp_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [12:0]       events,
  output logic [12:0][31:0] values
);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 13; i++) begin
      if (!rst_n || clear) begin
        values[i] <= '0;
      end else if (events[i]) begin
        values[i] <= values[i] + 32'd1;
      end
    end
  end

endmodule
