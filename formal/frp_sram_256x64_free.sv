// Read data is left free, so the proof holds whatever the macros contain.
module frp_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  (* anyseq *) logic [63:0] any_data;

  assign rdata = any_data;

endmodule
