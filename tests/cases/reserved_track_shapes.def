VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reserved_track_shapes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 10080 ) ;
PINS 2 ;
    - probe_in + NET probe + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal5 ( -100 -100 ) ( 100 100 )
      + FIXED ( 100 5040 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal1 ( -4000 -5040 ) ( 4000 5040 )
      + FIXED ( 10080 5040 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal5 1000 + SHAPE STRIPE ( 2000 2520 ) ( 18000 2520 )
      NEW Metal5 1000 + SHAPE STRIPE ( 2000 1680 ) ( 18000 1680 )
      + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - probe ( PIN probe_in )
      + ROUTED Metal5 ( 100 5040 ) ( 12000 * ) ;
END NETS
END DESIGN
