VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 100000 20000 ) ( 100000 380000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 300000 20000 ) ( 300000 380000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 20000 60000 ) ( 380000 60000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 200000 20000 ) ( 200000 380000 ) ;
END SPECIALNETS
END DESIGN
