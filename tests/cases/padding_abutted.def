VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN padding_abutted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 11340 ) ;
ROW ROW_0 CoreSite 0 0 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 84 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - padded_left sg13g2_sdfrbp_1 + PLACED ( 960 0 ) N ;
    - padded_right sg13g2_sdfrbp_1 + PLACED ( 960 3780 ) FS ;
    - plain_neighbour sg13g2_inv_1 + PLACED ( 19200 3780 ) FS ;
    - spaced_flop sg13g2_sdfrbpq_1 + PLACED ( 22080 0 ) N ;
    - spaced_inv sg13g2_inv_1 + PLACED ( 19680 0 ) N ;
END COMPONENTS
END DESIGN
