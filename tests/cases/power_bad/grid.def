VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 5000 3780 ) ( 295000 3780 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 20000 10000 ) ( 20000 390000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 220000 10000 ) ( 220000 390000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 70000 245000 ) ( 70000 252000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 20000 3780 ) via1_2_440_440
      NEW Metal5 2000 + SHAPE STRIPE ( 5000 50000 ) ( 295000 50000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 5000 7560 ) ( 295000 7560 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 120000 10000 ) ( * 390000 ) ;
END SPECIALNETS
END DESIGN
