VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
BLOCKAGES 2 ;
    - LAYER Metal1 RECT ( 150000 50000 ) ( 200000 100000 ) ;
    - PLACEMENT RECT ( 150000 50000 ) ( 200000 100000 ) ;
END BLOCKAGES
END DESIGN
