VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 790 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 200340 FS DO 790 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_ff_a sg13g2_sdfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - u_ff_b sg13g2_sdfrbpq_1 + PLACED ( 300000 200340 ) FS ;
    - u_ram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 0 20000 ) W ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 200 )
        + PLACED ( 50000 100 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 200 100 )
        + PLACED ( 399900 60000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 200 100 )
        + PLACED ( 100 60000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 0 ) ( 100 200 )
        + PLACED ( 60000 299900 ) S ;
END PINS
BLOCKAGES 2 ;
    - LAYER Metal1 RECT ( 250000 150000 ) ( 400000 300000 ) ;
    - PLACEMENT RECT ( 250000 150000 ) ( 400000 300000 ) ;
END BLOCKAGES
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_ff_a CLK ) + USE SIGNAL ;
    - fab_clk ( PIN fab_clk ) ( u_ff_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ff_a SCD ) + USE SIGNAL ;
    - link ( u_ff_a Q ) ( u_ff_b SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ff_b Q ) + USE SIGNAL ;
END NETS
END DESIGN
