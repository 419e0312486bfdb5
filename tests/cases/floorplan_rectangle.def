VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aqe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2512 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 70200 N DO 1475 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 90000 80000 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 20000 4320 ) N ;
    - g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 60000 10000 ) FN ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 100000 80000 ) N ;
END COMPONENTS
PINS 7 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 91020 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 50000 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
    - hw_valid + NET hw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20004 ) N ;
    - db_valid + NET db_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 83958 70020 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + FIXED ( 60000 40 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_1 QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
