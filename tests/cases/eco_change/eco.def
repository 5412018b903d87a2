VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 441000 300000 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 11340 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_lane.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 20480 100000 ) N ;
    - _100_ sg13g2_inv_1 + PLACED ( 9600 7560 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 11520 7560 ) N ;
    - _102_ sg13g2_inv_1 + PLACED ( 13440 7560 ) N ;
    - _103_ sg13g2_nand2_2 + PLACED ( 15360 7560 ) N ;
    - _104_ sg13g2_inv_2 + PLACED ( 17280 7560 ) N ;
    - _105_ sg13g2_nand2_1 + PLACED ( 19200 7560 ) N ;
    - _106_ sg13g2_inv_1 + PLACED ( 21120 7560 ) N ;
    - _107_ sg13g2_nand2_1 + PLACED ( 23040 7560 ) N ;
    - _108_ sg13g2_inv_1 + PLACED ( 24960 7560 ) N ;
    - _109_ sg13g2_nand2_1 + PLACED ( 26880 7560 ) N ;
    - _110_ sg13g2_inv_1 + PLACED ( 28800 11340 ) FS ;
    - _111_ sg13g2_nand2_1 + PLACED ( 30720 11340 ) FS ;
    - _112_ sg13g2_inv_1 + PLACED ( 32640 11340 ) FS ;
    - _113_ sg13g2_nand2_1 + PLACED ( 34560 11340 ) FS ;
    - _114_ sg13g2_inv_1 + PLACED ( 36480 11340 ) FS ;
    - _115_ sg13g2_nand2_1 + PLACED ( 38400 11340 ) FS ;
    - _116_ sg13g2_inv_1 + PLACED ( 40320 11340 ) FS ;
    - _117_ sg13g2_nand2_1 + PLACED ( 42240 11340 ) FS ;
    - _118_ sg13g2_inv_1 + PLACED ( 44160 11340 ) FS ;
    - _119_ sg13g2_nand2_1 + PLACED ( 46080 11340 ) FS ;
    - hold1 sg13g2_buf_1 + PLACED ( 50000 11340 ) FS ;
    - eco2 sg13g2_a22oi_1 + PLACED ( 52000 11340 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 48000 7560 ) N ;
END COMPONENTS
PINS 2 ;
    - tex_valid + NET tex_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 30480 0 ) N ;
    - issue_valid + NET issue_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 400000 150000 ) N ;
END PINS
END DESIGN
