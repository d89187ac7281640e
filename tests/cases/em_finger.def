VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_finger ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 0 90000 ) ( 100000 90000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 50000 60000 ) ( 50000 80000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 50000 40000 ) ( 50000 60000 ) ;
END SPECIALNETS
END DESIGN
