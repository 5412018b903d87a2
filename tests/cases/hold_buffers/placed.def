VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 9 ;
    - launch sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - capture sg13g2_dfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 14400 3780 ) N ;
    - _102_ sg13g2_inv_1 + PLACED ( 16320 3780 ) N ;
    - rebuffer7 sg13g2_buf_2 + PLACED ( 18240 3780 ) N ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 14400 7560 ) FS ;
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 16320 7560 ) FS ;
    - hold3 sg13g2_buf_1
      + SOURCE TIMING + PLACED ( 18240 7560 ) FS ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 3780 ) N ;
END COMPONENTS
END DESIGN
