VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 20 ;
    - u_lookup.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_lookup.valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_capture.count_reg SDFHx2_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_lookup.merge_0 AO22x1_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
    - u_lookup.merge_1 AO22x1_ASAP7_75t_SL + PLACED ( 12000 0 ) N ;
    - u_lookup.compare_0 XNOR2xp5_ASAP7_75t_SL + PLACED ( 15000 0 ) N ;
    - u_capture.next_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 18000 0 ) N ;
    - u_capture.next_1 NOR2xp33_ASAP7_75t_SL + PLACED ( 21000 0 ) N ;
    - u_capture.next_2 INVx1_ASAP7_75t_SL + PLACED ( 24000 0 ) N ;
    - u_capture.next_3 OAI21xp5_ASAP7_75t_SL + PLACED ( 27000 0 ) N ;
    - tie_0 TIEHIx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 3000 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 6000 540 ) N ;
    - hold2 HB1xp67_ASAP7_75t_SL + PLACED ( 9000 540 ) N ;
    - u_btb.g_bank[0].g_way[0].u_way.u_macro fakeram_256x64 + PLACED ( 12000 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 15000 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 18000 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 21000 540 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + PLACED ( 24000 540 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_L + PLACED ( 27000 540 ) N ;
END COMPONENTS
END DESIGN
