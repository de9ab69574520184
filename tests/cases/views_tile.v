module tile (clk, a, spare, y, tied);
  input clk;
  input a;
  input spare;
  output y;
  output tied;

  wire clk_leaf;
  wire a_buf;
  wire q;
  wire y_int;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L input_buffer (.A(a), .Y(a_buf));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_leaf), .D(a_buf), .QN(q));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_leaf), .D(q), .QN(y_int));
  BUFx2_ASAP7_75t_L output_buffer (.A(y_int), .Y(y));
  TIELOx1_ASAP7_75t_L tie (.L(tied));
endmodule
