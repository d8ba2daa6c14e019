VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reserved_track_fill ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 10080 ) ;
FILLS 3 ;
    - LAYER Metal4 RECT ( 2000 1200 ) ( 7000 3200 ) ;
    - LAYER Metal5 RECT ( 2000 340 ) ( 7000 1340 ) ;
    - LAYER Metal5 RECT ( 9000 2680 ) ( 14000 3680 ) ;
END FILLS
END DESIGN
