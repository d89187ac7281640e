VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tap_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 3000 ) ( 100000 3000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 13000 ) ( 100000 13000 ) ;
END SPECIALNETS
END DESIGN
