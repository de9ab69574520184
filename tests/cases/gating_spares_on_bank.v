module frp (clk, scan_en, rst_core_n, data_in, data_out);
  input clk;
  input scan_en;
  input rst_core_n;
  input data_in;
  output data_out;

  BUFx4_ASAP7_75t_L clkbuf_root (.A(clk), .Y(clknet_root));
  BUFx4_ASAP7_75t_L clkbuf_leaf_0 (.A(clknet_root), .Y(clknet_leaf_0));
  BUFx4_ASAP7_75t_L clkbuf_leaf_1 (.A(clknet_root), .Y(clknet_leaf_1));
  INVx2_ASAP7_75t_L scan_enable_invert_0 (.A(scan_en), .Y(scan_en_n));
  INVx2_ASAP7_75t_L scan_enable_invert_1 (.A(scan_en_n), .Y(shift));
  BUFx2_ASAP7_75t_L scan_enable_buffer (.A(shift), .Y(shift_east));

  SDFHx1_ASAP7_75t_L \u_clocking.tick$_DFF_P_  (.CLK(clknet_leaf_0), .D(tick_n), .SE(shift), .SI(data_in), .QN(tick_n));
  ICGx1_ASAP7_75t_SL \u_clocking.u_axi_gate.u_icg  (.CLK(clknet_leaf_0), .ENA(tick_n), .SE(shift), .GCLK(axi_gclk));
  BUFx4_ASAP7_75t_L clkbuf_axi (.A(axi_gclk), .Y(clknet_axi));

  SDFHx1_ASAP7_75t_L \u_axi_regs.ctrl_capture$_DFFE_PP_  (.CLK(clknet_axi), .D(data_in), .SE(shift), .SI(tick_n), .QN(capture_n));
  ICGx1_ASAP7_75t_L \u_axi_regs.u_epoch_gate.u_icg  (.CLK(clknet_axi), .ENA(capture_n), .SE(shift_east), .GCLK(epoch_gclk));
  SDFHx1_ASAP7_75t_L \u_axi_regs.ctrl_epoch[0]$_DFFE_PP_  (.CLK(epoch_gclk), .D(data_in), .SE(shift), .SI(capture_n), .QN(epoch_n_0));
  SDFHx1_ASAP7_75t_L \u_axi_regs.ctrl_epoch[1]$_DFFE_PP_  (.CLK(epoch_gclk), .D(data_in), .SE(shift), .SI(epoch_n_0), .QN(epoch_n_1));

  ICGx1_ASAP7_75t_L \u_replay_buffer.g_entry[0].u_gate.u_icg  (.CLK(clknet_leaf_1), .ENA(data_in), .SE(shift), .GCLK(entry_gclk_0));
  BUFx2_ASAP7_75t_L clkbuf_entry_0 (.A(entry_gclk_0), .Y(clknet_entry_0));
  SDFHx1_ASAP7_75t_L \u_replay_buffer.entry_valid[0]$_DFFE_PP_  (.CLK(clknet_entry_0), .D(data_in), .SE(shift), .SI(epoch_n_1), .QN(valid_n_0));
  SDFHx1_ASAP7_75t_L \u_replay_buffer.entry_pc[0]$_DFFE_PP_  (.CLK(clknet_entry_0), .D(data_in), .SE(shift), .SI(valid_n_0), .QN(pc_n_0));
  SDFHx1_ASAP7_75t_L \u_replay_buffer.entry_pc[1]$_DFFE_PP_  (.CLK(entry_gclk_0), .D(data_in), .SE(shift), .SI(pc_n_0), .QN(pc_n_1));

  ICGx1_ASAP7_75t_L \u_replay_buffer.g_entry[1].u_gate.u_icg  (.CLK(clknet_leaf_1), .ENA(pc_n_1), .SE(shift_east), .GCLK(entry_gclk_1));
  SDFHx1_ASAP7_75t_L \u_replay_buffer.entry_valid[1]$_DFFE_PP_  (.CLK(entry_gclk_1), .D(data_in), .SE(shift), .SI(pc_n_1), .QN(valid_n_1));
  SDFHx1_ASAP7_75t_L \u_replay_buffer.entry_pc[48]$_DFFE_PP_  (.CLK(entry_gclk_1), .D(data_in), .SE(shift), .SI(valid_n_1), .QN(pc_n_48));

  SDFHx1_ASAP7_75t_L \u_replay_buffer.search_copy[0]$_DFF_P_  (.CLK(clknet_leaf_1), .D(data_in), .SE(shift), .SI(pc_n_48), .QN(search_n_0));
  SDFHx1_ASAP7_75t_L \u_lookup.l1_valid$_SDFF_PP0_  (.CLK(clknet_leaf_0), .D(data_in), .SE(shift), .SI(search_n_0), .QN(data_out));
  SDFHx1_ASAP7_75t_L \u_clocking.core_rst_n$_DFF_P_  (.CLK(clknet_leaf_0), .D(rst_core_n), .SE(shift), .SI(data_out), .QN(core_reset));
  INVx1_ASAP7_75t_L spare_enable_invert_0 (.A(core_reset), .Y(core_reset_n));
  INVx2_ASAP7_75t_L spare_enable_invert_1 (.A(core_reset_n), .Y(core_reset_east));
  ICGx2_ASAP7_75t_L spare_gate_0 (.CLK(clknet_leaf_1), .ENA(core_reset_east), .SE(shift), .GCLK(spare_gate_0_clk));
  BUFx2_ASAP7_75t_L clkbuf_spare_0 (.A(spare_gate_0_clk), .Y(clknet_spare_0));
  SDFHx1_ASAP7_75t_L spare_0_flop_0 (.CLK(clknet_spare_0), .D(spare_0_tie), .SE(shift), .SI(core_reset), .QN(spare_n_0));
  SDFHx1_ASAP7_75t_L spare_1_flop_0 (.CLK(entry_gclk_1), .D(spare_1_tie), .SE(shift), .SI(spare_n_0), .QN(spare_n_1));
  TIELOx1_ASAP7_75t_L spare_0_tie0 (.L(spare_0_tie));
  TIELOx1_ASAP7_75t_L spare_1_tie0 (.L(spare_1_tie));
endmodule
