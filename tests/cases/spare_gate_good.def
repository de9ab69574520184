VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 40 ;
    - spare_0_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
    - spare_0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 10162 10800 ) N ;
    - spare_0_inv_1 INVx2_ASAP7_75t_L + PLACED ( 10378 10800 ) N ;
    - spare_0_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 10594 10800 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 10864 10800 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 11188 10800 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 11512 10800 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 11836 10800 ) N ;
    - spare_0_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 12160 10800 ) N ;
    - spare_0_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 12592 10800 ) N ;
    - spare_0_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 13024 10800 ) N ;
    - spare_0_hold_0 HB1xp67_ASAP7_75t_L + PLACED ( 13672 10800 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 13888 10800 ) N ;
    - spare_1_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 60000 10800 ) N ;
    - spare_1_inv_0 INVx2_ASAP7_75t_L + PLACED ( 60162 10800 ) N ;
    - spare_1_inv_1 INVx2_ASAP7_75t_L + PLACED ( 60378 10800 ) N ;
    - spare_1_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 60594 10800 ) N ;
    - spare_1_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 60864 10800 ) N ;
    - spare_1_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 61188 10800 ) N ;
    - spare_1_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 61512 10800 ) N ;
    - spare_1_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 61836 10800 ) N ;
    - spare_1_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 62160 10800 ) N ;
    - spare_1_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 62592 10800 ) N ;
    - spare_1_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 63024 10800 ) N ;
    - spare_1_hold_0 HB1xp67_ASAP7_75t_L + PLACED ( 63672 10800 ) N ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 63888 10800 ) N ;
    - u_lookup.merge_0 AO22x1_ASAP7_75t_L + PLACED ( 20000 20250 ) N ;
    - u_lookup.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 8000 28080 ) FS ;
    - u_capture.next_0 OAI22xp5_ASAP7_75t_L + PLACED ( 45000 8100 ) N ;
    - u_capture.count_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 25920 ) N ;
    - u_btb.select_0 AOI211xp5_ASAP7_75t_L + PLACED ( 80000 15120 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 55000 10800 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_L + PLACED ( 30000 13500 ) N ;
    - tie_0 TIEHIx1_ASAP7_75t_L + PLACED ( 30000 5400 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 10800 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 50000 10800 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 16000 10800 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + PLACED ( 25000 20250 ) N ;
    - u_btb.g_bank[0].g_way[0].u_way.u_macro fakeram_256x64 + FIXED ( 40000 30000 ) N ;
    - spare_gate_0 ICGx2_ASAP7_75t_L + PLACED ( 30000 10800 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_lookup.state_reg CLK ) ( u_capture.count_reg CLK )
      ( spare_gate_0 CLK ) + USE CLOCK ;
    - spare_gate_0_clk ( spare_gate_0 GCLK ) ( spare_0_flop_0 CLK ) ( spare_1_flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_lookup.state_reg SE ) ( spare_0_flop_0 SE ) ( spare_1_flop_0 SE )
      ( spare_gate_0 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_lookup.state_reg SI ) + USE SIGNAL ;
    - _000_ ( u_lookup.state_reg QN ) ( spare_0_flop_0 SI ) ( u_lookup.merge_0 A1 ) + USE SIGNAL ;
    - _001_ ( spare_0_flop_0 QN ) ( hold1 A ) + USE SIGNAL ;
    - _002_ ( hold1 Y ) ( spare_1_flop_0 SI ) + USE SIGNAL ;
    - scan_out ( spare_1_flop_0 QN ) ( PIN scan_out ) + USE SIGNAL ;
    - _003_ ( u_lookup.merge_0 Y ) ( u_lookup.state_reg D ) + USE SIGNAL ;
    - _004_ ( u_capture.count_reg QN ) ( u_capture.next_0 A1 ) ( u_lookup.merge_0 A2 ) ( u_btb.select_0 A1 ) + USE SIGNAL ;
    - _005_ ( u_capture.next_0 Y ) ( u_capture.count_reg D ) + USE SIGNAL ;
    - _006_ ( u_btb.select_0 Y ) ( u_capture.next_0 B1 ) ( spare_gate_0 ENA ) + USE SIGNAL ;
    - spare_0_tie ( spare_0_tie0 L ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_buf_0 A )
      ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B )
      ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B )
      ( spare_0_aoi21_0 A1 ) ( spare_0_aoi21_0 A2 ) ( spare_0_aoi21_0 B ) ( spare_0_oai21_0 A1 )
      ( spare_0_oai21_0 A2 ) ( spare_0_oai21_0 B ) ( spare_0_xor2_0 A ) ( spare_0_xor2_0 B )
      ( spare_0_hold_0 A ) ( spare_0_flop_0 D ) + USE SIGNAL ;
    - spare_1_tie ( spare_1_tie0 L ) ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) ( spare_1_buf_0 A )
      ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B )
      ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B )
      ( spare_1_aoi21_0 A1 ) ( spare_1_aoi21_0 A2 ) ( spare_1_aoi21_0 B ) ( spare_1_oai21_0 A1 )
      ( spare_1_oai21_0 A2 ) ( spare_1_oai21_0 B ) ( spare_1_xor2_0 A ) ( spare_1_xor2_0 B )
      ( spare_1_hold_0 A ) ( spare_1_flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
