VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 300000 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 11340 FS DO 1400 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_near.count\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 120000 7560 ) N ;
    - u_near.count\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 200000 11340 ) FS ;
    - u_far.state$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 600000 7560 ) N ;
    - _1042_ sg13g2_nand2_1 + PLACED ( 400000 7560 ) N ;
    - u_ram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 250000 100000 ) N ;
END COMPONENTS
END DESIGN
