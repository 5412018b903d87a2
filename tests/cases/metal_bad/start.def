VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
    - flop sg13g2_dfrbpq_1 + PLACED ( 2000 3780 ) N ;
    - load sg13g2_nand2_1 + PLACED ( 12000 3780 ) N ;
    - spare_inv_0 sg13g2_inv_2 + PLACED ( 20000 3780 ) N ;
    - tie sg13g2_tielo + PLACED ( 24000 3780 ) N ;
    - shifted sg13g2_buf_1 + PLACED ( 30000 3780 ) N ;
    - sized sg13g2_buf_1 + PLACED ( 30000 7560 ) FS ;
    - dropped sg13g2_buf_1 + PLACED ( 2000 7560 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - q ( flop Q ) ( load A ) + USE SIGNAL
      + ROUTED Metal2 ( 2500 4000 ) ( 12500 * ) ;
    - tie_lo ( tie L_LO ) ( spare_inv_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 20500 4000 ) ( 24500 * ) ;
    - between ( shifted A ) ( sized X ) + USE SIGNAL
      + ROUTED Metal3 ( 30500 4000 ) ( * 8000 ) ;
END NETS
END DESIGN
