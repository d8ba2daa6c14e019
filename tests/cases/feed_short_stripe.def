VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mayapple_cac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 400000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 8000 + SHAPE STRIPE ( 40080 0 ) ( 40080 400000 )
    NEW TopMetal1 8000 + SHAPE STRIPE ( 80080 0 ) ( 80080 400000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal1 8000 + SHAPE STRIPE ( 20080 0 ) ( 20080 400000 )
    NEW TopMetal1 8000 + SHAPE STRIPE ( 60080 0 ) ( 60080 50000 ) ;
END SPECIALNETS
END DESIGN
