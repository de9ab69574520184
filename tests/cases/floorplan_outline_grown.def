VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 61020 ) ( 30510 61020 ) ( 30510 91530 ) ( 91530 91530 ) ( 91530 0 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_way0 fakeram_256x64 + FIXED ( 43280 0 ) FN ;
    - u_way1 fakeram_256x64 + FIXED ( 74000 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 270 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 7000 270 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 9000 270 ) N ;
    - chain0_flop3 SDFHx1_ASAP7_75t_L + PLACED ( 11000 270 ) N ;
    - chain0_flop4 SDFHx1_ASAP7_75t_L + PLACED ( 13000 270 ) N ;
    - chain0_flop5 SDFHx1_ASAP7_75t_L + PLACED ( 15000 270 ) N ;
    - chain0_flop6 SDFHx1_ASAP7_75t_L + PLACED ( 17000 270 ) N ;
    - chain0_flop7 SDFHx1_ASAP7_75t_L + PLACED ( 19000 270 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1350 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 7000 1350 ) N ;
    - chain1_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 9000 1350 ) N ;
    - chain1_flop3 SDFHx1_ASAP7_75t_L + PLACED ( 11000 1350 ) N ;
    - chain1_flop4 SDFHx1_ASAP7_75t_L + PLACED ( 13000 1350 ) N ;
    - chain1_flop5 SDFHx1_ASAP7_75t_L + PLACED ( 15000 1350 ) N ;
    - chain1_flop6 SDFHx1_ASAP7_75t_L + PLACED ( 17000 1350 ) N ;
    - chain1_flop7 SDFHx1_ASAP7_75t_L + PLACED ( 19000 1350 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 45360 ) N ;
    - fetch_req_valid + NET fetch_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 40000 ) N ;
    - retire_valid + NET retire_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - snoop_valid + NET snoop_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 90720 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 32000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 34000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 36000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 35000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 37000 0 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 0 60480 ) ( 30240 90720 ) ;
    - LAYER M1 RECT ( 0 60580 ) ( 30140 90720 ) ;
    - LAYER M2 RECT ( 0 60580 ) ( 30140 90720 ) ;
    - LAYER M3 RECT ( 0 60580 ) ( 30140 90720 ) ;
    - LAYER M4 RECT ( 0 60580 ) ( 30140 90720 ) ;
    - LAYER M5 RECT ( 0 60580 ) ( 30140 90720 ) ;
    - LAYER M6 RECT ( 0 60580 ) ( 30140 90720 ) ;
    - LAYER M7 RECT ( 0 60580 ) ( 30140 90720 ) ;
    - LAYER M8 RECT ( 0 60580 ) ( 30140 90720 ) ;
    - LAYER M9 RECT ( 0 60580 ) ( 30140 90720 ) ;
END BLOCKAGES
NETS 18 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - link0_0 ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - link0_1 ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - link0_2 ( chain0_flop2 QN ) ( chain0_flop3 SI ) + USE SIGNAL ;
    - link0_3 ( chain0_flop3 QN ) ( chain0_flop4 SI ) + USE SIGNAL ;
    - link0_4 ( chain0_flop4 QN ) ( chain0_flop5 SI ) + USE SIGNAL ;
    - link0_5 ( chain0_flop5 QN ) ( chain0_flop6 SI ) + USE SIGNAL ;
    - link0_6 ( chain0_flop6 QN ) ( chain0_flop7 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_flop7 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - link1_0 ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - link1_1 ( chain1_flop1 QN ) ( chain1_flop2 SI ) + USE SIGNAL ;
    - link1_2 ( chain1_flop2 QN ) ( chain1_flop3 SI ) + USE SIGNAL ;
    - link1_3 ( chain1_flop3 QN ) ( chain1_flop4 SI ) + USE SIGNAL ;
    - link1_4 ( chain1_flop4 QN ) ( chain1_flop5 SI ) + USE SIGNAL ;
    - link1_5 ( chain1_flop5 QN ) ( chain1_flop6 SI ) + USE SIGNAL ;
    - link1_6 ( chain1_flop6 QN ) ( chain1_flop7 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_flop7 QN ) + USE SIGNAL ;
END NETS
END DESIGN
