VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
VIAS 1 ;
    - via5_6_2200_2200_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 470 470 420  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 100000 100000 ) ( 200000 100000 )
      NEW TopMetal1 1640 + SHAPE STRIPE ( 150000 90000 ) ( 150000 200000 )
      NEW Metal5 0 + SHAPE STRIPE ( 150000 100000 ) via5_6_2200_2200_1_2_840_840 ;
END SPECIALNETS
END DESIGN
