VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 32 ;
    - clkbuf_root CELL + PLACED ( 1000 2000 ) N ;
    - clkbuf_leaf_0 CELL + PLACED ( 2500 3000 ) N ;
    - clkbuf_leaf_1 CELL + PLACED ( 4000 4000 ) N ;
    - scan_enable_invert_0 CELL + PLACED ( 5500 2000 ) N ;
    - scan_enable_invert_1 CELL + PLACED ( 7000 3000 ) N ;
    - scan_enable_buffer CELL + PLACED ( 8500 4000 ) N ;
    - u_clocking.tick$_DFF_P_ CELL + PLACED ( 10000 2000 ) N ;
    - u_clocking.u_axi_gate.u_icg CELL + PLACED ( 11500 3000 ) N ;
    - clkbuf_axi CELL + PLACED ( 13000 4000 ) N ;
    - u_axi_regs.ctrl_capture$_DFFE_PP_ CELL + PLACED ( 14500 2000 ) N ;
    - u_axi_regs.u_epoch_gate.u_icg CELL + PLACED ( 16000 3000 ) N ;
    - u_axi_regs.ctrl_epoch\[0\]$_DFFE_PP_ CELL + PLACED ( 17500 4000 ) N ;
    - u_axi_regs.ctrl_epoch\[1\]$_DFFE_PP_ CELL + PLACED ( 19000 2000 ) N ;
    - u_replay_buffer.g_entry\[0\].u_gate.u_icg CELL + PLACED ( 20500 3000 ) N ;
    - clkbuf_entry_0 CELL + PLACED ( 22000 4000 ) N ;
    - u_replay_buffer.entry_valid\[0\]$_DFFE_PP_ CELL + PLACED ( 23500 2000 ) N ;
    - u_replay_buffer.entry_pc\[0\]$_DFFE_PP_ CELL + PLACED ( 25000 3000 ) N ;
    - u_replay_buffer.entry_pc\[1\]$_DFFE_PP_ CELL + PLACED ( 26500 4000 ) N ;
    - u_replay_buffer.g_entry\[1\].u_gate.u_icg CELL + PLACED ( 28000 2000 ) N ;
    - u_replay_buffer.entry_valid\[1\]$_DFFE_PP_ CELL + PLACED ( 29500 3000 ) N ;
    - u_replay_buffer.entry_pc\[48\]$_DFFE_PP_ CELL + PLACED ( 31000 4000 ) N ;
    - u_replay_buffer.search_copy\[0\]$_DFF_P_ CELL + PLACED ( 32500 2000 ) N ;
    - u_lookup.l1_valid$_SDFF_PP0_ CELL + PLACED ( 34000 3000 ) N ;
    - u_clocking.core_rst_n$_DFF_P_ CELL + PLACED ( 35500 2000 ) N ;
    - spare_enable_invert_0 CELL + PLACED ( 36000 3000 ) N ;
    - spare_enable_invert_1 CELL + PLACED ( 36200 3000 ) N ;
    - spare_gate_0 CELL + PLACED ( 36500 4000 ) N ;
    - clkbuf_spare_0 CELL + PLACED ( 37000 5000 ) N ;
    - spare_0_flop_0 CELL + PLACED ( 37500 6000 ) N ;
    - spare_1_flop_0 CELL + PLACED ( 38000 7000 ) N ;
    - spare_0_tie0 CELL + PLACED ( 38500 8000 ) N ;
    - spare_1_tie0 CELL + PLACED ( 39000 9000 ) N ;
END COMPONENTS
END DESIGN
