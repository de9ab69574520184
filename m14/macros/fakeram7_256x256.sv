module fakeram7_256x256 (
  input  logic         clk,
  output logic [255:0] rd_out,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in
);

  logic [255:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // a word is valid only in the cycle after its read
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
