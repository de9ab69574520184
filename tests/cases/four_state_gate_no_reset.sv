module frp (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  input  logic scan_en,
  input  logic start,
  output logic ready,
  output logic done
);

  logic       core_rst_n;
  logic       counting;
  logic [2:0] count;
  logic       count_clk;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_core_n;
    ready <= core_rst_n;
    done <= core_rst_n && start;
  end

  always_ff @(posedge clk) begin
    counting <= counting ^ start;
  end

  // counter gate, open in reset
  frp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (counting || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'd1;
    end
  end

endmodule
