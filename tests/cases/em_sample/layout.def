VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 8000 ) ;
VIAS 1 ;
    - via1_2_2000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 1 ;
    - u_inv sg13g2_inv_1 + PLACED ( 1000 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20000 3780 )
      NEW Metal2 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 8000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 3780 ) via1_2_2000_440_1_2_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW Metal2 2000 + SHAPE STRIPE ( 15000 0 ) ( 15000 8000 )
      NEW Metal1 0 + SHAPE STRIPE ( 15000 0 ) via1_2_2000_440_1_2_410_410 ;
END SPECIALNETS
END DESIGN
